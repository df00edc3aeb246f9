.. ==========================================================================
.. 007-second-review.rst : trie guard, marked reads, whole sign-off
.. ==========================================================================

===================================================
R7 Trie guard and marked reads, whole sign-off
===================================================

A second review of the plan gave four cases (DR-16 to DR-19). Two of them
changed the base: DR-16, clustered hosts and nested subnets that the trie
could not load, and DR-17, read results that the action block could not tell
from lookups. The trie's node entry gained a guard of up to 23 checked bits,
and a read now returns one half of the entry with hit 0 and candidate code
31 (interface specification, sections 5.2 and 6.2). DR-18 and DR-19 were
already handled; DR-18 gained the named match nets and the ECO provisions
check.

Before the layout, the reference model's capacity report gave the trie
figures below, for the old builder on the old entry format and for the new
one (commit a16810f).

========================================== ======== ============ ===========
Set                                        Offered  Before       After
========================================== ======== ============ ===========
Random 600, source / destination           600      361 / 360    456 / 455
10.1.1.0/24, 10.1.1.1 and 10.1.1.2         3        3            3
10.1.1.0/24 and 8 hosts                    9        8            9
10.1.1.0/24 and 32 hosts                   33       16           33
10.1.1.0/24 and 128 hosts                  129      39           129
10.0.0.0/8 down to two hosts (a chain)     7        4            5
Ten /24s with 20 hosts each                210      69           89
========================================== ======== ============ ===========

``make signoff RECORD=1`` then ran on a clean checkout of commit 695be2d.
The layout was built from the RTL in about six minutes, and the sign-off
command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records. The new worst
setup path is the destination trie's level 1 entry into the level 2 SRAM
address, through the shift and the 8-bit add:

::

  slack | setup/func/SS | 0.038057 ns (at least 0), u_destination_trie.g_level[0].fields[28]$_DFF_P_/QN
                          to u_destination_trie.g_level[1].u_sram.u_macro/addr_in[7]

The figures before and after are given in the following table.

=============================== ============================ ============================
Item                            R6 (commit bf82610)          R7 (commit 695be2d)
=============================== ============================ ============================
Synthesized cells               21,018                       21,648
Placed cells, cell area         25,785, 4,445 um2            27,923, 4,648 um2
Utilization, routed             50.6%                        51.1%
Setup slack, func               +57.3 ps SS, +290 ps FF      +38.1 ps SS, +261.9 ps FF
Setup slack, shift              +4.60 ns SS                  +4.60 ns SS
Hold slack                      +31.9 SS, +20.5 TT, +9.0 FF  +37.5 SS, +21.6 TT, +9.4 FF
Clock                           skew 39.7 ps, port 22.4 ps   skew 63.8 ps, port 39.8 ps
                                                             (shift), 20.4 ps (func SS)
Power at TT, workload           84.8 mW                      85.9 mW (estimate)
Static IR drop                  1.69% VSS                    1.52% VSS, 1.34% VDD
                                                             (estimate)
Idle standard-cell power        6.6% of full                 5.4% of full
SLVT share                      8.0%                         3.2%
Routing, DRC                    0, 0                         0, 0
Coverage, mutants               100%; 30/30, 20/20           100%; 30/30, 20/20
=============================== ============================ ============================

The global route of the detailed-route stage had no overflow on any layer.
The placement stage's congestion report lists one gcell in the crossing
channel, at (198.4, 117.4) um, with 4 of 16 horizontal tracks used, and the
router found no violation there.

The project's own checks of that run passed except the floorplan check,
which stopped tracing chains 4 and 5 after 692 and 347 flops. Timing
repair had put a ``CKINVDCx20`` on the scan hop out of
``u_slot_r9.lookup_out[8]``, and the trace followed only BUF, INV and HB
cells; the scan shift simulation of the same netlist passed. The trace now
takes clock repeaters too (commit b6f8925), and on the same placed design
it found 8 chains of 862 flops. The ECO provisions check passed on the
final netlist.
