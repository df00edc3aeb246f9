.. ==========================================================================
.. 017-power-recovered.rst : breakdown, levers and layouts of pce_lp
.. ==========================================================================

========================================
L1 to L7 The power-recovered slice
========================================

1 Synthesis
===========

Release 4.0 adds ``pce_lp``, the slice with a clock gate in front of each
SRAM, trie read skipping and the fragment rule in its RTL (Cootehill-PCE
specification, section 14). Run L1 synthesized its first sources (eb38469)
with the slice's settings before any layout work: 22,155 cells, 6,901 of
them registers and 13 SRAMs. The slice gives 21,661, and the difference is
the rule, the 13 SRAM gates and the walk bits. The register levers of
section 5 (29f7202) bring it to 22,311 cells and 6,965 registers, of which
sign-off counts 22,289, buffers and ties aside, against the
specification's ceiling of 44,000.

2 Power before the levers
=========================

Power was broken down by group and unit on the slice as released (R14's
layout, whose bytes R19 rebuilt) from sign-off's own power runs before the
RTL of ``pce_lp`` was written. The SRAM gates and the trie skip, which the
specification names, went into its first RTL, and the first placement of
``pce_lp`` (L2's RTL) was then broken down the same way from the project's
estimate (``make lp-power-estimate``) with the
placed netlist's activity, placement parasitics and ideal clocks. Both are
at TT over the workload window (one key a cycle) and the idle run's window
(no keys). The groups are given in the following table, in mW. SRAM power
is the macros' Liberty power plus the specification's 28.5 mW of
estimates, so it is an estimate.

======================= =========== =========== =========== ===========
Group                   ``pce``     ``pce``     L2 placed   L2 placed
                        one key     no keys     one key     no keys
======================= =========== =========== =========== ===========
Clock network           2.881       0.885       1.076       0.053
Registers               7.640       0.050       7.931       0.052
Logic                   5.706       0.026       5.003       0.038
Standard cells          16.227      0.960       14.009      0.143
SRAM, Liberty           40.950      40.148      35.211      1.676
SRAM, estimates         28.500      28.500      28.500      28.500
Total                   85.677      69.608      77.720      30.318
======================= =========== =========== =========== ===========

In ``pce`` every SRAM is clocked on every edge, so with no keys its
Liberty power stays at 40.1 mW. At one key a cycle the trie levels after a
leaf, a miss or a guard miss still take their clock edge. Among the units,
the rule array's 1,805 registers draw 3.58 mW, the two tries' 896 draw
1.79 mW, and the port and protocol tables 0.65 mW although no lookup
writes them: their data inputs are the key register's low 64 bits, which
toggle with every lookup key. Rebuffering cells from repair draw 2.18 mW
and the clock tree's buffers 2.55 mW. Leakage is 0.03 mW of standard cells at TT, 0.17
mW at SS, and 1.68 mW of SRAMs at either (typical view).

The levers of the specification, ranked by what these tables let each
save, are given in the following table.

======= ====================================== =================== ==========================
Lever   Target                                 Can save            Kept
======= ====================================== =================== ==========================
L1      SRAM clocks with no keys               38.5 mW idle        yes
L2      trie levels after the walk             5.7 mW (placed)     yes
L3      register loads that nothing reads      about 1 mW          yes
L4      clock network                          up to 2.9 mW        no lever of its own
L5      downsizing and threshold voltage       part of 5.7 mW      tried, changed no cell
======= ====================================== =================== ==========================

3 Trial
=======

L2 placed and routed the first RTL on the slice's die, core, macros and
pins (``make lp-floorplan-check`` passed 22 of 22 against the slice's
placement, utilization 50.4%). After global routing with the flow's repair
the route had no overflow, its fullest cell at 96%, with 421,779 um of
wire. The setup paths at SS under 50 ps, by class, from the global route's
parasitics and the flow's constraints:

================ ========== ========== ==========================================
Class            Endpoints  Worst ps   Worst path
================ ========== ========== ==========================================
gate_enable      0          +107.9     ``u_source_trie.g_level[0]`` gate enable
ports            38         +35.4      ``scan_en`` to an SRAM gate's SE
key_t1           1          +49.3      ``u_ingress.key[70]`` to the T1 slot
trie             1          +49.3      T3 entry fields to ``u_source_trie.code``
rule_data, tree  0          n/a
sram_out         0          n/a
================ ========== ========== ==========================================

Every SRAM gate's enable had 107.9 to 254.2 ps at SS: the walk bit
registered beside the entry (DR-31) leaves the gate a flop, the valid and
the access compare. The ``ports`` paths end at the SRAM gates' SE pins.
The layout's constraints leave ``scan_en`` free against the functional
clock, and the gates' early clock shortens that path. Sign-off holds
``scan_en`` at 0 in the functional mode and times it at 10 ns in shift.

The clock tree step hung the gates first on branches two levels below the
root, as the slice hangs its SRAM buffers, and the SRAM pins came 13.7 to
38.5 ps ahead of the registers at FF (placement estimate). The net after
the root buffer was then offered too. Its stubs made the registers about
15 ps later at FF, so the target follows the registers' mean after every
change, and the choice keeps 15 ps in hand.

4 First sign-off
================

L2's routed layout passed every sign-off check but ``record`` (no row yet):
setup +58.7 ps and hold +13.7 ps, 80.15 mW at one key a cycle, 31.04 mW
with no keys. The idle check gave:

::

  full      15.755       1.729     64.396     2910.0
  idle       0.865       1.739     30.176     1897.0
  PASS  idle_power  5.5% of full standard-cell power (at most 15%)
  PASS  idle_total  31.040 mW in all with no keys (at most 35 mW)
  FAIL  full_cells  15.755 mW of standard cells at one key a cycle (at most 14.55 mW)

L1 took 38.5 mW of SRAM Liberty power with no keys, and L2 5.05 mW at one
key a cycle. The trie gates pass the clock on 61% and 40% of edges for the
source trie's second and third levels and on 79% and 49% for the
destination trie's. The rule and action gates pass it on 99.8%, one per
lookup. Standard cells drew 15.755 mW, 1.2 mW over the bound, with
registers at 7.63 mW.

5 Register levers
=================

Run L3 adds two register levers of the L3 kind in RTL (29f7202). A configuration data
register, loaded only by configuration packets, now feeds the table write
buses and the control register, so lookups no longer toggle the data
inputs of the port and protocol tables. A trie level that the walk has
left no longer loads its address and entry, which nothing reads; its code
and walk bit still go on. The bench and the planted faults gave the same
results, and two planted faults were added for the levers
(``lp_config_data_gate``, ``lp_trie_entry_gate``). The power at one key a cycle moved as given in the following
table, in mW (sign-off power runs of L2 and L3).

=========================== ========== ==========
Part                        L2         L3
=========================== ========== ==========
Port and protocol tables    0.672      0.025
Trie registers              1.773      1.415
Ingress                     0.305      0.322
Repair buffers              2.406      1.643
Registers                   7.634      6.610
Logic                       5.351      4.654
Clock network               2.770      2.789
Standard cells              15.755     14.054
Total                       80.151     78.480
=========================== ========== ==========

The tables' saving is 0.65 mW and the trie's 0.36 mW. Repair buffers fell
by 0.76 mW, partly because the key register's low bits no longer drive
about 2,400 table inputs, and partly from a different placement, which this run
does not separate. Sign-off setup fell to +47.6 ps.

The project's estimate after L3's global route, with the placed netlist's
activity and the global route's parasitics (``make lp-power-estimate
STAGE=grt``), gave 14.508 mW of standard cells and 78.98 mW in all at one
key a cycle, and 31.11 mW with no keys, against sign-off's 14.054, 78.48
and 31.00 mW on the routed layout. By group it gave 3.06 mW of clock
network, 6.74 mW of registers and 4.71 mW of logic.

L3's global route ended with two overflowing edges (one on M3, the
fullest cell at 101% at (128.8, 67.3) um, in the band), which detailed
routing cleared with no violation. Later runs end the same way (section
8).

6 Recovery
==========

L4 added a recovery pass after the tree's repair (``repair_timing
-recover_power 100``) with a setup margin of 45 ps, then 30 ps, and hold
repair after it. Neither changed a cell: in the layout's constraints the
worst path at that stage is ``scan_en`` into an SRAM gate's SE at +21.5
ps, under either margin, so the pass gives nothing away. The tree's repair
already sizes for area and threshold voltage (1,168 cells down and 9,674
threshold moves in the tree stage of L4). The pass was dropped, and no cell is downsized
below what repair leaves.

7 SRAM clocks
=============

L3's SRAM clocks came 31.0 to 50.0 ps ahead of the registers at FF after
routing, the action SRAM 31.0 ps, under the 33 ps that hold at its inputs
needs. Its path at FF:

::

  16.7   17.9    2.8    2.8 ^ clk (in)
  104.9  41.0   34.6   37.4 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
  25.2   52.0   82.7  120.1 ^ u_action.u_sram_gate.u_cell/GCLK (ICGx3_ASAP7_75t_L)
         39.3    2.3  122.5 ^ u_action.u_sram.u_macro/clk (fakeram_256x64)

The net after the root buffer carries 105 fF and reaches the east columns
over long wires, so the gate's clock input comes 80 ps after the root
buffer. L5 puts the SRAMs that no branch brings early enough on a spine of
their own, a BUFx24 beside the root that the clock port's net drives, and
sets delays only once every gate is hung. The action SRAM and two east
rule SRAMs went onto it. The routed offsets at FF came to 33.7 to 54.2 ps.

Two attempts before that were not kept. Putting SRAMs on the spine after
the delays had been set left the source trie's second level at 31.8 ps,
because the stubs taken off the upper net made the registers earlier. A
spine that took every SRAM late in three passes carried 11 gates and came
only 2 to 9 ps early at the tree stage.

In L5's routed design the gate of the rule SRAM 3 stood 25.6 um from its
pin (``make lp-sram-gates`` failed). Repair had moved it towards
``scan_en``, whose path into the gate's SE the layout's constraints time
against the functional clock. L6 holds the gates in place once legal
(placement status FIRM). Every gate then stands 3.0 to 3.5 um from its SRAM
clock pin.

8 Final layout
==============

L6 is the layout that sign-off judges (13ef6ea). Its global route ended
with two overflowing edges, the fullest cell at 99% at (132.2, 118.6) um,
with 433,532 um of wire, and detailed routing left no violation. The
figures of the runs are given in the following table. Power is at TT and
is an estimate where it includes SRAMs.

=========================== ========== ========== ========== ==========
Figure                      L2         L3         L5         L6
=========================== ========== ========== ========== ==========
Setup, SS func (ps)         +58.7      +47.6      +39.6      +45.3
Hold, FF (ps)               +13.7      +12.5      +11.7      +10.1
Standard cells, one key     15.755     14.054     13.876     13.910
(mW)
Total, one key (mW)         80.151     78.480     78.296     78.333
Total, no keys (mW)         31.040     31.003     31.028     31.027
SRAMs early at FF (ps)      34.7-50.8  31.0-50.0  33.7-54.2  35.1-54.8
Gates beside pins           yes        yes        no         yes
Placed cells                26,487     26,950     27,303     27,198
SLVT share                  11.1%      7.3%       9.0%       7.6%
=========================== ========== ========== ========== ==========

9 Gates held on
===============

A gate held on changes no result, so no bench run can catch it. L7 built
``pce_lp`` with every SRAM gate's enable held high while ``scan_en`` is low
(``tests/power/lp_gates_held_on.patch``, applied to a copy) and ran the
idle power check on it, against L6's run at one key a cycle. With no keys
it drew 69.78 mW, and the check failed:

::

  run     cells mW  leakage mW  macros mW  window ns
  full      13.910       1.720     64.423     2910.0
  idle       1.130       1.750     68.648     1897.0
  PASS  idle_power  8.1% of full standard-cell power (at most 15%)
  FAIL  idle_total  69.778 mW in all with no keys (at most 35 mW)
  PASS  full_cells  13.910 mW of standard cells at one key a cycle (at most 14.55 mW)
  2 passed, 1 failed

10 What was not run
===================

No gate-level simulation with cell delays was run. SRAM power and drop
rest on typical-only SRAM views. The estimate at placement and global
routing is the project's own and reads about 2% above sign-off on the
slice's routed design; the levers were judged from it, and each saving
given above is from sign-off's power runs. The split of L3's repair buffer
saving between the register levers and the new placement was not made.
