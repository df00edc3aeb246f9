.. ==========================================================================
.. 006-signoff.rst : whole sign-off from a clean checkout
.. ==========================================================================

=====================================
R6 Sign-off of the base revision
=====================================

``make signoff`` ran on a clean checkout of commit bf82610: the flow built
the layout from the RTL to GDS and the hand-off views in about six minutes,
then the sign-off command ran every check on it, and the project's own
checks followed. The design is the one recorded from commit fada2f1 in
``runs/signoff.csv``, and the record check held every figure to it. The
verdict line was:

::

  SIGNOFF PASS pce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the specification's lock folder
does not lie beside that checkout. ASAP7 has no antenna rules, and the
base revision has no frozen start, views to rebuild, lower levels or faults
of its own. The main figures are given in the following table.

=============================== =============================================
Item                            Result
=============================== =============================================
Setup slack, func               +57.3 ps at SS, +243.8 ps at TT, +290 ps at FF
Setup slack, shift              +4.60 ns at SS
Hold slack                      +31.9 ps at SS, +20.5 ps at TT, +9.0 ps at FF
Clock                           insertion 235 ps at SS, skew 39.7 ps, port
                                skew 22.4 ps, clock-pin slew 33 ps at TT
Placement                       25,785 cells, 4,445 um2, 50.6% utilization
Routing                         0 router violations, 0 DRC violations
Power at TT, workload window    84.8 mW, of which 69.4 mW SRAMs (estimate)
Static IR drop                  1.69% (11.9 mV) on VSS (estimate)
Coverage and mutants            100% lines and branches; 30 of 30 and 20 of
                                20 mutants caught
=============================== =============================================

The project's own checks passed 7 of 7. The idle check compared the
standard-cell power of the idle run's quiet stretch with that of the
workload window:

::

  run     cells mW  leakage mW  macros mW  window ns
  full      15.366       1.713     69.426     2910.0
  idle       1.018       1.719     68.648     1897.0
  PASS  idle_power  6.6% of full standard-cell power (at most 15%)

The SLVT share was 8.0% of 25,785 cells, the floorplan check passed its 18
items, the four-state reset check and the scan shift simulation through
all 8 chains on the final netlist passed.

A first attempt on commit fada2f1 passed the sign-off command but stopped
at the idle power run: the idle case then marked no window, so the run had
no ``workload_start_ns`` figure to start from. The idle case now marks its
quiet stretch (commit 7a44950).

Not run here: the sign-off of the fragment-rule revision, which is not
built yet, and gate-level simulation with cell delays.
