.. ==========================================================================
.. 009-freeze.rst : sign-off against the limits of the RTL freeze
.. ==========================================================================

==================================================
R10 and R11 Sign-off against the frozen limits
==================================================

At RTL freeze the specification's limits gained a goal on the die area
(38,600 to 39,400 um2) and a synthesized-size ceiling of 44,000 cells.
Both revisions were then taken through ``make signoff RECORD=1`` from a
clean checkout. Run R10 also tried keeping the clock inverters off data
paths, and R11 is the run that the documents quote.

R10 Clock inverters barred from data paths
==========================================

In R7 timing repair had put a ``CKINVDCx20`` on a scan hop, and the routed
base held four ``CKINVDC`` cells, all on data paths. R10 added
``CKINVDC*`` to the cells that synthesis and repair may not use, and ran
``make signoff RECORD=1`` on a clean checkout of commit 375e79d. A second
clean checkout of the same commit ran ``make release``. The sign-off
command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks passed 17 of 17. The release run held the
revision to the figures recorded in R7 and E1, and failed there:

::

  FAIL  record       18 of 19 items passed, 0 s
          fail setup_slack_ns: 0.015768, recorded as 0.038148 (within 0.0182)
  SIGNOFF FAIL pce_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The revision's worst setup path ran from a rule data register of rule
SRAM 2 through the comparators and the ECO's gate into the first priority
level. The new check of the match nets (``make match-slack``) measured the
worst path through a match net of the base at +49.5 ps, under the 50 ps
that the base keeps for the ECO, against +57.2 ps on the base of commit
b45f9c7 with the inverters allowed. Without the large inverters, synthesis
and repair built the comparators' long AND chains from smaller cells and
more buffers. The figures are given in the following table.

=============================== ============================ ============================
Item                            Inverters allowed (R8)       Inverters barred (R10)
=============================== ============================ ============================
Synthesized cells               21,648                       21,451
Placed cells, base              27,923                       28,205
Setup slack, base, SS           +38.1 ps                     +37.7 ps
Worst path through a match net  +57.2 ps                     +49.5 ps
Setup slack, revision, SS       +38.1 ps                     +15.8 ps
Hold slack, base, FF            +9.4 ps                      +8.2 ps
Static IR drop, base            1.52%                        1.91%
SLVT share, base                3.2%                         3.8%
=============================== ============================ ============================

The inverters were therefore allowed again (commit b91317c). The clock tree
is built from the BUF cells of ``CTS_BUF_LIST`` alone, so none of them
belongs to the clock network, and the timer and the sign-off command treat
them as any inverter. The floorplan check follows them on scan hops since
commit b6f8925. The figures of R10 are not recorded in ``runs/signoff.csv``.

R11 Sign-off of both revisions
==============================

R11 is ``make signoff RECORD=1`` on a clean checkout of commit 2d379ae,
which has the clock inverters allowed again, the hitless case that removes
a port range, the twelve planted faults of the revision, the hand-off view
check and the check of the match nets. The sign-off command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and the run ended with ``19 passed, 0 failed`` over its steps, the
project's own checks among them. The items of the new limits read, for
both revisions:

::

  goals die_area_um2/min 39016 (at least 38600)
  goals die_area_um2/max 39016 (at most 39400)
  size cells 21639 cells (at most 66000), buffers and ties aside; 44000 planned   (pce)
  size cells 21822 cells (at most 66000), buffers and ties aside; 44000 planned   (pce_eco)

The layout is the one of R7 and R8: every figure of the sign-off reports
equals theirs but the simulation time, and the file written by
``--record`` is unchanged. The figures are given in the following table.

=============================== ============================== ==============================
Item                            pce (R11)                      pce_eco (E3)
=============================== ============================== ==============================
Setup slack, func               +38.1 ps SS, +203.0 ps TT,     +38.1 ps SS, +202.7 ps TT,
                                +261.9 ps FF                   +261.9 ps FF
Setup slack, shift              +4.60 ns SS                    +4.60 ns SS
Hold slack, func and shift      +37.5 ps SS, +21.6 ps TT,      +37.5 ps SS, +21.6 ps TT,
                                +9.4 ps FF                     +9.4 ps FF
Worst path through a match net  +57.2 ps (at least 50)         +29.1 ps (at least 0)
Die area                        39,016 um2                     39,016 um2
Synthesized cells               21,648 (21,639 counted)        21,831 (21,822 counted)
Placed cells                    27,923                         28,132 (209 added, 0 moved)
Static IR drop at TT            1.52% VSS, 1.34% VDD           1.52% VSS, 1.35% VDD
                                (estimate)                     (estimate)
Power at TT, workload           85.86 mW (estimate)            85.95 mW (estimate)
Idle standard-cell power        5.4% of full                   5.4% of full
SLVT share                      3.2%                           3.3%
Port skew at SS, func           20.4 ps                        20.2 ps
Routing, DRC, LVS               0, 0, pass                     0, 0, pass
Planted faults                  n/a                            12 of 12 caught
Hand-off view check             58 of 58                       58 of 58
=============================== ============================== ==============================

The worst setup path is still trie level 1 into the level 2 SRAM address,
and the worst hold at FF is a scan hop into the result register. Run R7
had read the match nets at +58.1 and +30.2 ps with a timing script kept
outside the repository; the committed check reads +57.2 and +29.1 ps on the
same layout.
