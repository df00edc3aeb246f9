.. ==========================================================================
.. release_notes.rst : release 1.0 of the slice
.. ==========================================================================

=================================
Cootehill-PCE release 1.0 notes
=================================

1 Release
=========

Release 1.0 delivers the ACL classification slice in two revisions: the
base ``pce`` and the fragment-rule revision ``pce_eco``, which is built as a
functional ECO on the routed base and has the same outline, pins, clock
tree and power grid. The sources signed off are those of commit 2d379ae.
Later commits change only documents and run records. Both revisions passed
the sign-off command at its release bars in run R12 (``make release`` on a
clean checkout of commit 2d379ae), with every check that applies passing
and nothing listed as pending:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels

All 19 steps of the run passed, the project's own checks among them. Run R11 (``make
signoff RECORD=1`` on another clean checkout of the same commit) gave the
same verdicts without the release bars and recorded the figures in
``runs/signoff.csv``.

2 Deliverables
==============

Each revision is delivered as the views in the following table. Nothing
built is committed; each view is rebuilt from the checkout by the make
target named.

===================== ================================ ============================= ============================
View                  File                             ``pce``                       ``pce_eco``
===================== ================================ ============================= ============================
Routed database       ``final/pce.odb``                ``make final``                ``make eco``
GDS                   ``handoff/pce.gds``              ``make handoff``              ``make eco``
LEF abstract          ``handoff/pce.lef``              ``make handoff``              ``make eco``
Liberty, SS and FF    ``handoff/pce_slow.lib``,        ``make handoff``              ``make eco``
                      ``handoff/pce_fast.lib``
Netlist               ``handoff/pce.v``                ``make handoff``              ``make eco``
SPEF                  ``handoff/pce.spef``             ``make handoff``              ``make eco``
SDC, func and shift   ``handoff/pce_func.sdc``,        ``make handoff``              ``make eco``
                      ``handoff/pce_shift.sdc``
Scan chain order      ``handoff/pce_scan_chains.txt``  ``make handoff``              ``make eco``
===================== ================================ ============================= ============================

The files lie under ``build/pce/`` and ``build/pce_eco/``. ``make
handoff-check`` and ``make eco-handoff-check`` hold each set of views to the
integration notes (pins and their edges, supply pins, arcs and corners of
the timing views, self-contained constraints), and both passed 58 of 58 in
R12. The Cootehill-PCE integration notes describe the views, the clock,
reset, scan, power feed and port budgets.

3 Figures against the targets
=============================

The figures of R12 against each target are given in the following table.
SRAM timing, SRAM power and the IR drop rest on typical-only SRAM views and
are estimates.

================================ ============================== ========================= =========================
Target                           Limit                          ``pce``                   ``pce_eco``
================================ ============================== ========================= =========================
Setup at SS with 5% OCV, func    slack at least 0 at 909 ps     +38.1 ps                  +38.1 ps
Setup at SS, shift               slack at least 0 at 10 ns      +4.60 ns                  +4.60 ns
Hold, func and shift             slack at least 0               +37.5 ps SS, +21.6 ps TT, +37.5 ps SS, +21.6 ps TT,
                                                                +9.4 ps FF                +9.4 ps FF
Throughput                       1,000 per 1,000 cycles         1,000                     1,000
Latency                          at most 16 cycles              14 cycles                 14 cycles
Port skew at SS, func            at most 45.5 ps                20.4 ps                   20.2 ps
Die area                         38,600 to 39,400 um2           39,016 um2                39,016 um2
Synthesized cells                44,000 (1.5 times at sign-off) 21,639                    21,822
Placed cells                     none                           27,923                    28,132
Static IR drop at TT             at most 3% a rail              1.52% VSS, 1.34% VDD      1.52% VSS, 1.35% VDD
Idle standard-cell power         at most 15% of full            5.4%                      5.4%
SLVT share                       at most 28% of cells           3.2%                      3.3%
ECO cells added or moved         at most 400                    n/a                       209 added, 0 moved
Frozen base                      unchanged                      n/a                       unchanged
Slack through the match nets     50 ps in the base, above 0     +57.2 ps                  +29.1 ps
Routing, DRC, LVS                0 violations, 0 markers, pass  0, 0, pass                0, 0, pass
Coverage and mutants             90%; 26 of 30, 14 of 20        100%; 30, 20              100%; 30, 20
================================ ============================== ========================= =========================

4 Open items
============

- The tries do not hold every prefix set of the specification. Deep chains
  of nested subnets fit 5 of 7 prefixes and ten clustered /24s with 20 hosts
  each fit 89 of 210, because a guarded node's code is both its miss code
  and its children's default (design review DR-16).
- Simulation with cell delays was not run. The gate-level runs of the
  sign-off command take no delays, and timing rests on static analysis.
- The SRAMs have typical-only views, so SRAM timing, SRAM power, total
  power and the IR drop are estimates.
- The bump grid that the IR figures assume is the block's assumption until
  the chip team confirms it (integration notes, section 7).
- The LEF's M9 obstruction covers the supply pins. Whether the chip's grid
  tools accept that has not been tried.
