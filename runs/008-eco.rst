.. ==========================================================================
.. 008-eco.rst : fragment-rule revision on the routed base
.. ==========================================================================

=============================================
E1 Fragment-rule revision pce_eco
=============================================

The fragment rule was built as a functional ECO on the routed base of R7,
in the same ``make signoff RECORD=1`` run on a clean checkout of commit
695be2d. ``make eco`` applied the two patches of ``eco/`` to a copy of the
sources, synthesized the copy, took the new cells from that netlist and put
them into the base's final database, then ran the flow's final step and the
hand-off views. Its steps took 8 s (synthesis), 2 s (cones), 8 s (layout
change), 38 s (final step and GDS) and 19 s (views), after 2 minutes for the
patched copy and its cases.

The layout change reported:

::

  eco: frag_rule$_SDFFE_PP0P_ on clock net clknet_leaf_5__08891_ beside u_priority.g_level1\[2\].stored_action\[6\]$_DFF_P_
  eco: frag_rule$_SDFFE_PP0P_ joins chain 4 after u_slot_r9.lookup_out\[39\]$_DFF_P_
  eco: 5 buffers on wide new nets
  eco: 331 of 317851 fill cells gave way to new cells
  eco: 209 cells added to 33670, 582 nets routed again
  eco: 24 matches gated, changed registers {u_slot_c10.config_out[3]$_DFF_P_}

The sign-off command then gave:

::

  SIGNOFF PASS pce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the result with the base's final DEF and found no
change of ports, pins, pin order, outline, clock tree, placement of any base
cell, or the V7, M8, V8 and M9 layers. The one listed exception is the new
flop's clock pin on the C10 leaf. The goal on cells added plus moved read
209 against 400. The figures of the base and of the revision are given in
the following table.

=============================== ============================ ============================
Item                            pce (R7)                     pce_eco (E1)
=============================== ============================ ============================
Cells added, moved, removed     n/a                          209, 0, 0 (0 resized)
Nets routed again               n/a                          650 (frozen check)
Placed cells                    27,923                       28,132
Setup slack, func               +38.1 ps SS, +261.9 ps FF    +38.1 ps SS, +261.9 ps FF
Worst path through a match net  +58.1 ps SS                  +30.2 ps SS
Hold slack                      +37.5 SS, +21.6 TT, +9.4 FF  +37.5 SS, +21.6 TT, +9.4 FF
Setup slack, shift              +4.60 ns SS                  +4.60 ns SS
Power at TT, workload           85.86 mW (estimate)          85.95 mW (estimate)
Static IR drop                  1.52% VSS, 1.34% VDD         1.52% VSS, 1.35% VDD
                                (estimate)                   (estimate)
Idle standard-cell power        5.4% of full                 5.4% of full
SLVT share                      3.2%                         3.3%
Routing, DRC, LVS               0, 0, pass                   0, 0, pass
Bench runs                      11                           12 (with ``fragment``)
=============================== ============================ ============================

The match-net figures come from the static timer on each revision's final
netlist and parasitics with the functional constraints, outside the
sign-off command. The ECO's gate took 27.9 ps of the 50 ps reserve.

Equivalence (``equiv``) proved the final netlist equal to the synthesis of
the patched RTL, and ``rtl`` compared it with the patched RTL. The
project's own checks of the revision passed: idle power ratio, SLVT share,
the four-state reset check of the patched copy and the scan shift
simulation, in which chain 4 now holds 863 flops.

Before this run the revision was developed in a scratch build on an earlier
base. There the layout repair of the flow, run on the whole database, resized
1,781 base cells and added 1,213 buffers, which the frozen placement rules
out; the script therefore sizes and buffers only the new cells. Three of the
24 match nets had also lost their names in placement, where inverter pairs
were removed, so the base now keeps them with dont_touch from the floorplan
on.

R8 repeated ``make signoff``, without recording, on a clean checkout of
commit 0ec7f9a, which changes only the floorplan check and documents. It
gave ``SIGNOFF PASS pce`` (29 passed) and ``SIGNOFF PASS pce_eco`` (30
passed) with the record check passing for both, the project's own checks
passed 15 of 15, and every figure of both reports equalled R7's and E1's
but the simulation time. The layout build is repeatable from the checkout.
