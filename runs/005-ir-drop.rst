.. ==========================================================================
.. 005-ir-drop.rst : static drop over the workload window
.. ==========================================================================

=====================================
R5 Static drop over the workload
=====================================

The sign-off configuration first counted power over the whole workload run,
table load included. Counted over the bench's workload window, the stretch
of one lookup a cycle, power rose from 80.8 mW to 85.0 mW at TT and the VSS
drop went over its limit:

::

  fail drop/VSS: 3.27 % (at most 3), 22.9 mV at clkbuf_4_6__f_clk (131.058, 11.88)

The drop map showed about 14 mV across the whole core and 20 mV along the
south end of the band, between the VSS bumps at y = 42 um and the core edge.
The flow's own analysis, fed over every M9 strap, gave an average drop under
0.5 mV, so the loss lies in carrying current sideways from bumps 40 um apart
through M8 and M9, not in the vertical via stacks.

M8 and M9 carry power only, so they were widened without cost to routing:
each net now repeats every 5.4 um at 1.7 um, the widest strap that keeps the
1 um spacing of wide metal in the deck. The feed points were recomputed for
the new straps by ``scripts/feed_points.py``. The results are given in the
following table.

===================== ============ ============ =========================
Grid (M8 and M9)      Power (TT)   VSS drop     Run
===================== ============ ============ =========================
1.6 um at 10.8 um     85.0 mW      3.27%        windowed power, before
1.7 um at 5.4 um      84.8 mW      1.69%        windowed power, after
===================== ============ ============ =========================

The rebuild also gave one SRAM a clock delay buffer whose net had the same
name as the buffer, which the sign-off netlist reader refused. The delay
nets now end in ``_clock_delayed``.

The SRAM power in these figures is the macros' Liberty power plus the
specification's 3.0 mW and 1.5 mW a macro, so power and drop are estimates.
