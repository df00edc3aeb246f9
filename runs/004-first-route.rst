.. ==========================================================================
.. 004-first-route.rst : first routed layout and whole sign-off
.. ==========================================================================

=====================================
R4 First routed layout
=====================================

The flow of commit ae22e35 took the placed design through the clock tree,
repair at both corners, global and detailed routing, fill and the GDS
merge, in about five minutes on 8 threads. A whole sign-off run followed.
Its figures are given in the following table.

=============================== =============================================
Item                            Result
=============================== =============================================
Cells and area                  25,838 cells, 4,476 um2, 50.7% utilization
Hold buffers                    about 1,535
Global route                    no overflow, worst 98% at (131, 82) um
Detailed route                  0 violations after 6 passes, 0 antenna
Clock insertion at SS           223 to 257 ps, mean 241 ps
SRAM clocks at SS and FF        49 ps and 34 ps early on average
Setup and hold, sign-off        +28.8 ps at SS, +9.0 ps at FF
IR drop                         VSS 4.88% (34.2 mV), against 3%
=============================== =============================================

Three checks failed for a reason outside the layout: the ``random`` case
still held leaves with the old meaning of bits 61:58, so bench, gatesim,
coverage and mutants failed on the RTL itself. The model change of a984204
fixed them.

The IR drop failed on VSS:

::

  fail drop/VSS: 4.8843 % (at most 3), 34.2 mV at
       u_rule_array.g_sram[2].u_data_gate.u_cell (131.085, 11.34)

The committed grid had each net's M8 and M9 straps 21.6 um apart, against
the 10.8 um of the specification. At 10.8 um the drop was 1.71% on VDD and
2.86% on VSS over the whole bench run. R5 continues from there.

Three methods of placing the SRAM clock pins on the register tree were
tried. A balanced branch from the clock port arrived late at the fast
corner and needed 12 delay buffers at the root; a buffer at each tap left
the SRAMs only about 14 ps early; stubs from the root delayed every
register by up to 50 ps. The flow now tries up to 14 nearby branches for
each SRAM, measures each and keeps the best.
