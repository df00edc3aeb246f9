.. ==========================================================================
.. 011-spares.rst : spare cells and the metal-only fragment rule
.. ==========================================================================

=================================================
E5 to E8, R13 to R15 Spares and metal-only ECO
=================================================

1 Trials
========

Release 1.1 adds spare cells to the base so that the fragment rule costs
metal masks only. The 1.1 base could be frozen only once a trial metal-only
revision on it had at least 0 ps of setup at SS through the match nets and
at least 0 ps of hold at FF. Four trials were built, each as ``make final
eco`` followed by ``make match-slack eco-match-slack``. E5 and E6 ran on
scripts that were changed before they were committed, E7 on commit 81cd001
and E8 on commit fc95bf0. Their figures are given in the following table,
from the flow's final stage report (extracted parasitics, SS for setup, FF
for hold) and the two match-slack steps.

===== ============================== ========= ========= ========= ========= ======== ==========
Trial Spares                         Base      Base      Revision  Revision  Revision Base global
                                     setup     match     setup     match     hold FF  route
                                     (ps)      nets (ps) (ps)      nets (ps) (ps)     overflow
===== ============================== ========= ========= ========= ========= ======== ==========
E5    every cluster at the match     +32.6     +40.7     -182.2    -130.1    +9.3     1 (M2)
      net's loads
E6    decode at the port-field       +38.1     +73.8     +12.0     +51.2     +10.0    not read
      registers, root buffers
E7    select pair at the read-back   +59.3     +76.9     +35.3     +35.3     +7.7     1 (M2)
      register (81cd001)
E8    one free site beside each      +50.7     +74.8     +20.4     +41.2     +9.2     none
      spare (fc95bf0)
===== ============================== ========= ========= ========= ========= ======== ==========

E5 placed all spares of a candidate beside its match net's loads. The
decode of the port fields then read 14 rule registers from up to 100 um
away. Those registers also start the comparator paths, and their longer,
heavier output nets took the worst path through a match net from +40.7 to
-130.1 ps. The fragment flag's net, a NOR2x1 output that fed four group
buffers spread over the band, came in 295 ps late with a 484 ps slew:

::

  u_slot_r9.lookup_out[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   191.2  425.3
  spare_c10_nor2_5/Y (NOR2x1_ASAP7_75t_R)                     294.8  720.0
  spare_match21_buf_0/Y (BUFx4_ASAP7_75t_R)                   195.5  915.6

E6 moved each candidate's decode cluster to its port-field registers, drew
every mapped cell to the middle of the pins on its nets before it took the
nearest free spare, and fed wide nets from a root buffer beside the driver.
The match nets came to +51.2 ps. The worst path was then the read-back
register ``u_slot_c10.config_out[3]``, whose late old input passed a mapped
NOR2x1 and AOI21x1 (76 ps). E7 gave that select a fixed pair of NAND2x2 in
SLVT beside the register, like the match gates, and the revision came to
+35.3 ps.

E7's base left one overflow in global routing, a cell of the band on M2
with 21 tracks used of 20 at (148.2, 85.5), among the loads of match nets
6 and 7, where two match clusters stand. Detailed routing cleared it, but
an incremental global placement with the spares fixed only moved the
overflow to M6. E8 pads every spare and tie cell by one site before
legalization. Global routing then had no overflow, and the SRAM clocks came
out early at both corners, where E7's rule SRAM 0 had been 21 ps late at
SS. E8's revision is +20.4 ps at SS, on a path of the base's own read-back
logic into ``u_slot_c10.config_out[24]``, and +41.2 ps through the match
nets. Its base was frozen and released.

2 Spare set and assignment
==========================

The placement report of E8 gives the spares on their own line (by region,
master and count):

::

  spare cells    803 cells, 67.6 um2 (c10 BUFx4_ASAP7_75t_R 2, c10 INVx1_ASAP7_75t_R 3,
                 c10 NAND2x1_ASAP7_75t_R 8, c10 NAND2x2_ASAP7_75t_SL 3, c10 NOR2x1_ASAP7_75t_R 11,
                 c10 OAI21x1_ASAP7_75t_R 2, c10 SDFHx1_ASAP7_75t_R 2, c10 TIELOx1_ASAP7_75t_R 4,
                 decode BUFx4_ASAP7_75t_R 24, decode INVx1_ASAP7_75t_R 48, decode NAND2x1_ASAP7_75t_R 336,
                 decode NOR2x1_ASAP7_75t_R 120, decode OAI21x1_ASAP7_75t_R 48, decode TIELOx1_ASAP7_75t_R 72,
                 match INVx2_ASAP7_75t_SL 48, match NAND2x2_ASAP7_75t_SL 48, match TIELOx1_ASAP7_75t_R 24)
  utilization (%)          50.2
  with spares (%)          50.4

The revision used 407 of the 703 spares (``build/pce_eco/reports/spare_assignment.txt``):

::

  master                       used spares
  BUFx4_ASAP7_75t_R               5     26
  INVx1_ASAP7_75t_R              26     51
  INVx2_ASAP7_75t_SL             24     48
  NAND2x1_ASAP7_75t_R           221    344
  NAND2x2_ASAP7_75t_SL           26     51
  NOR2x1_ASAP7_75t_R             79    131
  OAI21x1_ASAP7_75t_R            25     50
  SDFHx1_ASAP7_75t_R              1      2

The ECO provisions check on E8's final base counted every type at 1.50
times its need or more, found 701 of 701 spare gates free, traced both
spare flops through two clock buffers to the C10 gate, and bounded every
needed type's nearest free spare within 5 um of each match net's loads and
10 um of each decode and C10 anchor. On the release 1.0 base it failed with
``FAIL spare count: 0 spares and 0 tie cells in 0 clusters``.

3 Sign-off runs
===============

R13 was ``make signoff RECORD=1`` on a clean checkout of commit 81cd001,
the base of trial E7. Its base part gave ``SIGNOFF PASS pce: 28 passed``,
and its project checks of the base passed. It was stopped during the
revision's sign-off once E8 had replaced that base, so it recorded nothing.

``make release RECORD=1`` on a clean checkout of commit fc95bf0 stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The figures were therefore recorded first
and the release run made after.

R14 is ``make signoff RECORD=1`` on a clean checkout of commit fc95bf0. It
built both revisions and their hand-off views, ran the sign-off command on
each and the project's own checks, and wrote ``runs/signoff.csv``. It ended
with ``21 passed, 0 failed`` over its steps, in 36.5 minutes. The command
gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check of ``pce_eco`` against the base's final DEF, and the
revision's goal on cells added and moved, read:

::

  frozen | ports, pins, pin_order, outline, clock_tree | 0 changes
  frozen | placement, base_layers                      | 0 changes
  frozen | layer/V7, layer/M8, layer/V8, layer/M9      | 0 changes
  cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 916
  goals  | eco_cells_changed | 0 (at most 400)

The twelve planted faults of the revision were each caught by the
``fragment`` run, at a first mismatch between cycles 1,674 and 3,554. The
figures of both revisions are given in the following table.

=============================== ======================== ========================
Figure                          ``pce``                  ``pce_eco``
=============================== ======================== ========================
Setup, func, SS / TT / FF       +56.8 / +240.6 / +280.5  +25.8 / +240.4 / +280.3
                                ps                       ps
Setup, shift, SS                +4.63 ns                 +4.63 ns
Hold, SS / TT / FF              +34.0 / +19.7 / +8.1 ps  +34.0 / +19.7 / +8.2 ps
Through the match nets, SS      +74.8 ps                 +41.2 ps
Synthesized cells (sign-off)    21,639                   21,822
Placed cells                    27,534                   27,534
Spare cells                     703, 100 ties            407 used
IR drop, VSS / VDD              1.72% / 1.29%            1.72% / 1.30%
Idle standard-cell power        5.9%                     5.9%
SLVT share                      4.5%                     4.5%
SRAM clocks early, SS / FF      25.3 to 55.3 / 12.9 to   25.3 to 55.4 / 12.9 to
                                34.9 ps                  34.9 ps
Hand-off view check             59 of 59                 59 of 59
=============================== ======================== ========================

The ECO provisions check of the final base gave:

::

  PASS spare count: 703 spares and 100 tie cells in 49 clusters, fewest 1.50 times the need
  PASS free spares: 701 of 701 spare gates free, inputs on 100 tie nets
  PASS spare flops: 2 of 2 on the C10 gate's leaf with D tied low, SE on scan_en, in a chain and within 20 um of u_slot_c10.config_out[3]
  PASS spare distances: 49 origins, bounds match 5 um, decode 10 um, c10 10 um

Nothing failed and nothing was waived. Simulation with cell delays was not
run, as before.

4 Release run
=============

R15 is ``make release`` on a clean checkout of commit c10614f, which adds to
fc95bf0 only R14's record, the documents and a CI step. It builds both
revisions and their hand-off views as ``make signoff`` does, runs the
sign-off command with ``--release`` on each, and runs the project's own
checks. Nothing stood in ``signoff/pending``. The command gave:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check held both revisions to R14's ``runs/signoff.csv`` and
passed every figure. The run ended with ``21 passed, 0 failed`` over its
steps, in 38.3 minutes. Every figure of R15 equals the one of R14. CI from
a clean clone of c10614f with an empty HOME passed 14 of 14 steps in 10.4
minutes.
