.. ==========================================================================
.. 019-derivative-28.rst : synthesis, trial and hold margin of pce_c28
.. ==========================================================================

=====================================
C1 to C3 The 28-candidate derivative
=====================================

1 Synthesis
===========

Release 5.0 adds ``pce_c28``, the power-recovered slice with 28 candidates a
bucket (Cootehill-PCE specification, section 15). Run C1 synthesized its
first sources (a910327) with ``pce_lp``'s settings before any layout work.
Synthesis gave 23,868 cells, 14 of them SRAMs, with 7,386 registers and
3,887 um2 of standard cells. Sign-off reports 23,854 synthesized cells
without the SRAMs and counts 23,845 of them, buffers and ties aside, against
the specification's ceiling of 46,400 (run C2). ``pce_lp`` gives 22,311 and
trial synthesis at RTL freeze had given 22,556 for 28 candidates without
``pce_lp``'s additions (run R9). Synthesis estimated the worst path at
-41.7 ps before any repair, inside the source trie, as it does for the
slice. The same change left ``pce_lp``'s synthesized netlist equal to
release 4.0's.

2 Trial
=======

Run C2 placed the floorplan of commit 9aad224 with the flow of 3acd39c,
built its clock tree and routed it. The floorplan script keeps the slice's
column order with three rule SRAMs on each side of a 33.71 um band, a
16.86 um crossing channel, and rule SRAM 6 stacked on the action SRAM in
the east macro column with its pins west. The outline came to a die of
250.56 x 168.48 um (42,214 um2) at 50.1% starting utilization, and the
placed design to 51.1%. The floorplan check passed 18 of 18. Its new
rules, a rule SRAM in the action column facing its read loads and that
column's gap, were seen to fail on a copy of the placement with rule SRAM
6 turned to face east (FN) and on one without the column's gap blockage.

The floorplan was judged at global route first. The route had six
overflowing edges, all on M6 and one track over, at the band's east edge
beside the write data pins of rule SRAM 4, where the write data bus to rule
SRAM 6 leaves the band:

::

  M6              658518        136099           20.67%             1 /  0 /  6
  Total          4690339        735756           15.69%             1 /  0 /  6
  [INFO GRT-9011] Tightest area (150.5, 87.8) (152.8, 90.1) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.

The tightest area stays under what detailed routing can fill, and
detailed routing left no violation, so the floorplan was kept. The plan's
second placement, with rule SRAM 6 at the band's north end, was not tried.
All 256 write data nets of rule SRAM 6 cross the east rule column over it,
166 of them between its SRAMs, on M2, M4 and M6. The other crossings are
given in the specification, section 15.3.

The setup paths at SS under 50 ps after global routing fell into four
classes: the ports (28, at least +35.3 ps, ``scan_en`` into the SRAM
gates' SE), the T1 slot (11, +36.7 ps), the trie (3, +40.6 ps) and the
tree (10, +36.0 ps), with one path of band rule data at +45.0 ps. Rule data
and read-back on both sides of the column, the east contenders and the
rule writes had none. The bucket address had 186.0 ps to rule SRAM 6, the
least of the seven, and every SRAM gate enable had at least 125.6 ps:

::

  address    u_rule_array.g_sram[6]                      0      186.0
  sram_row   u_rule_array.g_sram[6]                      0      637.0
  14 enables, worst 125.6 ps
  0 enables under 25 ps, 0 unconstrained

The whole sign-off of C2 (its configuration then had no planted faults)
passed every check but ``record``, which had no row for ``pce_c28`` yet.
Setup was +48.5 ps at SS. Hold was +3.1 ps at FF, on a key input:

::

  pass hold/func/FF | 0.00309 ns (at least 0), key_data[27] to u_ingress.key[27]$_DFF_P_/D
  pass drop/VDD | 2.2174 % (at most 3), 15.5 mV at u_rule_array.g_sram[6].row[176]$_DFF_P_ (199.665, 92.61)
  pass drop/VSS | 2.7521 % (at most 3), 19.3 mV at u_rule_array.g_sram[6].row[177]$_DFF_P_ (199.665, 92.88)
  SIGNOFF FAIL pce_c28 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The idle run drew 34.29 mW in all with no keys, and the standard cells 6.2%
of their power at one key a cycle. The project's own checks on C2 passed:
the reset X check from both starts, the scan shift simulation of the routed
netlist (eight chains, six of 923 flops and two of 924), the hand-off view
check (59 of 59), the SRAM clock offsets (35.7 to 54.7 ps early at FF), the
SRAM gates (each 2.9 to 3.6 um from its pin), leakage and the power table.

3 Hold margin
=============

The flow's report after routing had read 5.1 ps of hold at FF where
sign-off read 3.1 ps, on the same key input path. The repair after routing
kept the flow's default margin of 5 ps, and the two timers differ by about
2 ps there, so sign-off's hold came out close to zero. Run C3 (4bae5b3)
keeps 10 ps of hold margin in the repair after routing
(``ROUTE_HOLD_MARGIN`` in ``flow/c28/config.mk``). Its placement, clock
tree and global route equal C2's, and the repair added 872 cells, from
29,486 to 30,358 after routing. The flow's report after routing read
13.9 ps of hold and 34.9 ps of setup in its own constraints, against 5.1
and 35.3 ps in C2.

The whole sign-off of C3, now with the 24 planted faults, again passed
every check but ``record``. Hold at FF moved off the key inputs to a scan
hop in the source trie, and setup lost 0.4 ps:

::

  pass setup/func/SS | 0.048067 ns (at least 0), u_ingress.key[81]$_DFF_P_/QN to u_slot_t1.lookup_out[9]$_DFF_P_/D
  pass hold/func/FF | 0.013791 ns (at least 0), u_source_trie.g_level[0].fields_address[26]$_DFF_P_/QN to u_source_trie.g_level[0].fields_address[30]$_DFF_P_/SI
  PASS  faults       24 of 24 items passed, 229 s
  SIGNOFF FAIL pce_c28 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Its idle run drew 34.29 mW, as C2's did. The path classes of the routed
design, the SRAM clock offsets, the SRAM gates, leakage, the power table,
the idle power check and the SLVT share were taken again on C3's layout.
Every enable kept at least 135.6 ps, every SRAM clock came at least 35.7
ps early at FF, and the other checks passed. C3 is the layout that the
release builds.

The figures of the runs are given in the following table. Power is at TT
and is an estimate where it includes SRAMs.

===================================== ============ ============
Figure                                C2           C3
===================================== ============ ============
Hold margin after routing (ps)        5            10
Setup, SS func (ps)                   +48.5        +48.1
Hold, FF (ps)                         +3.1         +13.8
Hold, TT (ps)                         +6.0         +23.9
Hold, SS (ps)                         +9.9         +38.9
Flow's hold after routing (ps)        5.1          13.9
Cells after routing                   29,486       30,358
Hold buffers                          2,138        3,010
Cell area (um2)                       4,984        5,030
Wire after routing (um)               419,865      420,302
Global route overflow                 6 (M6)       6 (M6)
Standard cells, one key (mW)          15.933       15.927
Total, one key (mW)                   86.538       86.532
Total, no keys (mW)                   34.292       34.292
Drop, VSS                             2.75%        2.75%
Drop, VDD                             2.22%        2.22%
SLVT share                            8.4%         8.2%
===================================== ============ ============

4 What was not run
==================

No gate-level simulation with cell delays was run. SRAM timing, power and
drop rest on typical-only SRAM views and the specification's estimates.
The crossing counts were taken on C2's global route, which C3 repeats, and
not on the routed design. C3's routed netlist and views carry the 872
added buffers. On C3's build the floorplan check passed 18 of 18, the
hand-off view check 59 of 59 and the routed path classes and SRAM clock
offsets gave the figures of the specification, section 15. The scan shift
simulation of C3's final netlist was first run in R22, whose final netlist
and DEF are byte-equal to C3's, and passed there. C3's sign-off ran from a
second checkout, beside which the lock check found no locked copies to
compare, so it reported itself not applicable. C2's run compared all 34
locked files, and R22's as well.

The static drop on VSS, 19.3 mV, is 2.75% of the 0.70 V supply at TT,
where sign-off takes it, and leaves 1.7 mV below 3% there. It is 0.4 mV
above the 18.9 mV (3% of 0.63 V) for which the specification designs the
grid, at the read registers of rule SRAM 6, and it rests on the SRAM
estimates. No change to the grid or the feed points was tried for it.
