.. ==========================================================================
.. 010-release.rst : release run of both revisions
.. ==========================================================================

=====================================
R12 Release run of both revisions
=====================================

R12 is ``make release`` on a clean checkout of commit 2d379ae, run beside
R11 on another clean checkout of the same commit. It builds both
revisions and their hand-off views as ``make signoff`` does, runs the
sign-off command with ``--release`` on each, and runs the project's own
checks. Nothing stood in ``signoff/pending``. The command gave:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check held both revisions to ``runs/signoff.csv`` and passed
every figure at its recorded value. The run ended with ``19 passed, 0
failed`` over its steps, in about 57 minutes with R11 beside it. The build
to GDS and views took 3 minutes for the base; the sign-off command took 17
minutes for the base and 21 for the revision, whose twelve planted faults
took 2.5 minutes.

The hand-off views of both revisions were built from the checkout (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the scan
chain order), and the hand-off view check passed 58 of 58 items on each.
Its lines for the timing views of the base read:

::

  PASS  lib_slow_input_arcs        139 of 139 inputs with setup and hold to clk; without: none
  PASS  lib_slow_output_arcs       73 of 73 outputs with a rising-edge arc from clk; without: none
  PASS  lib_fast_conditions        nom 0.77 V 0 C (expected 0.77 V 0 C), time unit 1ps
  PASS  lib_fast_below_slow        res_data clock to output slow 332.4 to 742.1, fast 187.8 to 365.0

Every figure of R12 equals the one of R11 (run record 009), and the
release notes give them against the targets. What the release leaves open
is listed there and in the README.
