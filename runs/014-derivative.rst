.. ==========================================================================
.. 014-derivative.rst : synthesis, floorplan trials and first sign-off of pce_c16
.. ==========================================================================

=====================================
D1 to D6 The 16-candidate derivative
=====================================

1 Synthesis
===========

Release 3.0 adds ``pce_c16``, the slice with 16 candidates a bucket and
the fragment rule in its RTL (Cootehill-PCE specification, section 13).
Run D1 synthesized its sources (fed367b) with the slice's settings before
any layout work. Synthesis gave 19,597 cells, 11 of them SRAMs. Sign-off
reports 19,586 synthesized cells and counts 19,577 of them, buffers and
ties aside, against the specification's ceiling of 39,000. The
slice's figure is 21,648, and trial synthesis at RTL freeze had given 19,312
for 16 candidates without the rule (run R9). Synthesis estimated the worst
path at -55.8 ps before any repair, inside the source trie, as it does for
the slice (-49.9 ps).

2 Floorplan trials
==================

The derivative's floorplan script stacks the trie SRAMs two halos apart
(DR-26). From the synthesized netlist it sets a core of 211.03 x 140.67 um
and a die of 215.35 x 144.99 um (31,224 um2) at 50.0% starting
utilization, and every trial kept that outline. Each trial was placed, had
its clock tree built and was routed globally with the flow's repair, and
its setup paths at the slow corner were sorted by class from the global
route's parasitics and the flow's constraints, for every endpoint under
50 ps (``grt_path_classes.txt``). The trials D2 to D5 ran on uncommitted
scripts. The results are given in the following table.

===== ============================================= ========== ========= ========= ========= ==========
Trial Change                                        Overflow   Wire (um) Endpoints Worst ps  Placed
                                                    (cells)              < 50 ps             cells
===== ============================================= ========== ========= ========= ========= ==========
D2    slice's channel rule, both rule columns       34         369,507   33        +35.8     21,906
      upright
D3    band 8.64 um wider, crossing and egress       1          364,482   83        +32.2     21,823
      narrower
D4    D3 and soft blockages below both rule         10         402,695   95        +35.9     22,448
      columns
D5    D3 and the east rule column flipped north     0          353,445   48        +35.3     21,792
      to south
===== ============================================= ========== ========= ========= ========= ==========

D2 used the slice's rule for the channels, whose widths follow the cell
area of their regions. The derivative keeps the slice's macro widths in a
core 25.5 um narrower, so the band got 21.58 um between the rule columns,
17.3 um inside the halos, against 29.1 um in the slice. The global route
overflowed 34 cells on M2, M4 and M6, all within a few microns of the lower
west corner of the lower east rule SRAM. Those cells held the read data of
that SRAM and of the lower west one, the staging data and the read-back
multiplexer.

D3 keeps two halos and four microns of rows for the crossing and egress
channels, which hold 78 um2 of cells and the result path, and gives the
8.64 um that this saves to the band (30.22 um). One cell on M3 stayed a
track over, again at the lower corner of the lower east SRAM. The
congestion map and the layout picture showed why. An SRAM's 256 read pins
lie along the lowest 12 um of its pin edge, and the read registers of the
two lower SRAMs gathered in the band beside them and spilled below the east
column, so the corner carried the wires of both.

D4 kept cells out of the space below both rule columns at first. The
registers moved up and away from their pins, the wire grew by 10%, and ten
cells overflowed, the fullest at the upper corner of the west column. D4
was dropped.

D5 flips the east rule column north to south. Its read pins then lie at the
upper end of each SRAM, and the four groups of read registers stand at
different heights of the band (west 17.8 to 30.1 um and 80.3 to 92.6 um,
east 52.3 to 64.6 um and 114.8 to 127.1 um). The flipped SRAMs sit half an
M4 pitch off the grid, where their pins meet the tracks. The first D5 run
placed them on the grid, and global routing stopped because their pins had
no access point. The global route had no
overflow, its fullest cell at 93% in the ingress channel, with 4% less
wire than D2. The D5 paths under 50 ps are given by class in the following
table.

============ ========= ========= ===================================================
Class        Endpoints Worst ps  Worst path
============ ========= ========= ===================================================
ports        16        +38.8     ``scan_en`` to a port table register's scan enable
rule data    0         none
SRAM output  0         none
read-back    0         none
key to T1    18        +35.3     port table register to ``u_slot_t1.lookup_out[10]``
trie         4         +42.0     level 0 field to a level 1 read code
tree         10        +35.8     ``g_level1[6]`` priority to ``g_level3[1]`` action
rule SRAM    0         none
other        0         none
============ ========= ========= ===================================================

The port paths are ``scan_en``, which the flow's constraints leave free and
sign-off's functional mode holds at 0. No class was short, and rule data
through the comparators and the fragment gates had no path under 50 ps.
D5 was routed without violations, and sign-off's timing (``--only
slack,electrical``) gave +49.2 ps of setup at SS and +8.7 ps of hold at FF.

3 First sign-off
================

The slice's macro step sets soft blockages around the macros only where it
judges the die crowded. It did so for the slice and not for the
derivative, and the floorplan check's ``macro_halos`` failed on D5. D6
(900fffb) sets every macro's halo as a soft blockage in the floorplan
script. Rows already stop at the halos, so its placement, netlist and
routing equal D5's (the final netlists' hashes are equal), and the
floorplan check passes 18 of 18.

The whole sign-off of D6 passed every check but ``record``, which failed
because ``runs/signoff.csv`` had no row for ``pce_c16`` yet:

::

  PASS  slack        36 of 36 items passed, 172 s
  PASS  faults       13 of 13 items passed, 126 s
  PASS  ir           2 of 2 items passed, 549 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... synth_cells=19586 die_area_um2=31224 core_area_um2=29686 ...
           power_mw=70.54 period_ns=0.909 setup_slack_ns=0.049235 hold_slack_ns=0.008733
  SIGNOFF FAIL pce_c16 (not signed off): 29 passed; failed: record; ...

Its figures equal those of the record run R18, which are given in run
record 016. The project's own checks on D6 all passed: the floorplan check,
the four-state reset check, the scan shift simulation of the routed
netlist, the hand-off view check (59 of 59), the SRAM clock offsets and the
SLVT share (7.4%).

Nothing here was checked at the derivative's gate level with cell delays,
and the SRAM timing and power rest on the macros' typical views and the
specification's estimates, as for the slice.
