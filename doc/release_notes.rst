.. ==========================================================================
.. release_notes.rst : releases of the slice and later sources
.. ==========================================================================

===================================================================
Cootehill-PCE release notes, 6.0, 5.0, 4.0, 3.0, 2.0, 1.1 and 1.0
===================================================================

1 Sources after release 6.0
===========================

The sources of commit 7c5f9f3 are not a release. They change every level
of release 6.0, and each level was laid out again and signed off (run R27,
``make signoff RECORD=1`` on a clean checkout of that commit).

- The result register keeps the last result presented through a reset.
  Before, a lookup accepted 11 edges ahead of the reset's first edge could
  load its dropped result into ``res_data`` while ``res_valid`` went low
  (interface specification, sections 6.3 and 8). Ports, pins, formats,
  latency and throughput are unchanged.
- ``pce_c28``'s M5 straps keep 5.4 um a net over the east rule column and
  the crossing channel, where the 10.8 um pitch of the band had run on,
  and its drop at rule SRAM 6's read registers fell from 19.3 to about 7
  mV.
- The SRAM clock lead step fails under 33 ps at FF for ``pce_lp``,
  ``pce_c28`` and ``pce_wt``. ``pce_c28`` and ``pce_wt`` miss it on the
  SRAMs that hang on the SRAM clock spine (listed misses, README). Hold at
  those SRAMs' inputs is met.
- The 1.1 GHz slice keeps its 50 ps match-net reserve by SLVT swaps on the
  routed base, and its revision takes its spares with the options of
  ``flow/eco_settings.mk``.
- The hash checks of releases 1.1 to 5.0 run on a checkout of commit
  f90f333, which rebuilds releases 1.1 to 6.0.

The figures of every level are the README's, from R27, and the hand-off
views of every level must be taken again from a build of these sources.

2 Release 6.0
=============

Release 6.0 adds ``pce_wt``, a derivative of ``pce_lp`` for tables with
more prefixes a field: each trie row holds 128 bits in 256 x 128 SRAMs,
still 13 SRAMs, in a die of 48,838 um2, 25% larger than the slice's, at
1.1 GHz. The low half of a row is ``pce_lp``'s entry; the high half gives a
guarded node its own miss code and a second guard, or a leaf a second
tail or two short tails. Configuration packets with bit 82 set write a
high half into the level's own staging register, and the next low-half
write to that table writes the whole row (interface specification,
section 9). Software that writes only low halves sees ``pce_lp``'s
results. Ports, pin names and order, the pipeline, the latency of 14
cycles, the 24 candidates, the SRAM clock gates, trie read skipping and the
fragment rule behind control bit 3 are ``pce_lp``'s. Releases 1.1 to 5.0
are part of release 6.0 unchanged: their synthesized netlists, routed
netlists and DEFs are byte-equal to those releases'. Two findings on
released levels were mended without changing their layouts: the slice's
SRAM clock step now stops on an arrival that does not parse, and
``pce_c28`` gained a planted fault at its P11 merge of candidates 24 to
27.

2.1 Runs
--------

The sources signed off are those of commit bd56ac2. Later commits add the
record, run records and documents, and change no source of any level.
``make signoff RECORD=1`` on a clean checkout of bd56ac2 (run R24) built
and signed off all eight levels, passed all 97 of its steps in 124
minutes and recorded the figures of ``pce_wt`` in ``runs/signoff.csv``:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c28: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_wt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the seven released levels in the new ``runs/signoff.csv`` equal
those that R22 recorded, byte for byte, and ``release11`` to ``release50``
found the synthesized netlists and the routed netlists and DEFs of the five
releases equal to their hashes.

``make release`` on a clean checkout of commit 424a27d (run R25), which
holds that record, gave the following at the release bars. All 97 steps
passed in 129 minutes, nothing is listed as pending, and every recorded
figure equals R24's:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_c28: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_wt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  release11
  PASS  release20
  PASS  release30
  PASS  release40
  PASS  release50

2.2 Figures of pce_wt
---------------------

The capacity of the trie formats is given in the following table
(``tests/cases/wt/capacity.txt``). The goal is every prefix of each set.

======================================== ======= ====== ==========
Set                                      Offered 64-bit ``pce_wt``
======================================== ======= ====== ==========
Source, 600 with the DR-1 set            600     456    599
Destination, 600 with the DR-1 set       600     455    600
10.0.0.0/8 down to two hosts (a chain)   7       5      7
Ten /24s of 10.0.0.0/8, 20 hosts each    210     89     210
/24 with 8, 32 and 128 hosts             171     171    171
======================================== ======= ====== ==========

The power at TT beside ``pce_lp``'s is given in the following table (runs
R24 and R20). SRAM power is the macros' Liberty power plus the
specification's estimates, so totals are estimates. The other figures of
``pce_wt`` against each target are in the README, and its format study,
outline, columns, path classes, SRAM clocks and power by group in the
specification, section 16.

=================================== ============ ============ ============
Figure                              ``pce_lp``   ``pce_wt``   Bound
=================================== ============ ============ ============
Total, one key a cycle              78.33 mW     82.43 mW     n/a
Standard cells, one key a cycle     13.91 mW     14.98 mW     n/a
Total, no keys                      31.03 mW     33.97 mW     38.0 mW
Standard cells, no keys             0.85 mW      0.80 mW      15% of full
Leakage of standard cells, SS       0.24 mW      0.29 mW      n/a
=================================== ============ ============ ============

2.3 Deliverables of pce_wt
--------------------------

The views of ``pce_wt`` are those of section 8, built by ``make
wt-handoff`` into ``build/pce_wt/handoff/``, and its hand-off check passed
59 of 59 in R24. The integration notes (section 13) give its outline, pin
positions, feed points, the chip's power for 16 slices and what changes
for software.

2.4 Open items
--------------

- The source field's 600-prefix set fits 599 of 600 with room kept for one
  hitless change. The prefix left out, 19.171.74.130/32, needs a 16-entry
  level 3 window, after which the copy of the widest level 3 window no
  longer fits. Without that reserve both fields fit whole. The figures
  rest on one draw of each set.
- Rule SRAMs 0 and 3 hang on the SRAM clock spine and come 33.4 and
  34.8 ps early at FF, the least margin of any level over the 33 ps.
- Six of the twelve bench runs play a locked case as the first part of a
  longer case, since the testbench knows twelve run names. A high-half
  write in the eleven slots before a reset is not tested, and the shared
  staging register is planted in one form.
- The trie SRAM wrapper is named by a text macro in the size package, so
  the sources compile in the design description's order as one unit.
- The items of release 5.0 that follow stay open, but for the slice's SRAM
  clock step, which now stops on an arrival that does not parse, and the
  P11 merge of ``pce_c28``, which now has a planted fault.

3 Release 5.0
=============

Release 5.0 adds ``pce_c28``, a derivative of ``pce_lp`` for line cards
that carry larger access lists: 28 candidates a bucket (1,792 rules in
seven rule SRAMs), 14 SRAMs and a die of 42,214 um2, 8% larger than the
slice's, at 1.1 GHz. The seventh rule SRAM is stacked with the action SRAM
in the east macro column, and its four candidates are compared beside its
read pins. Ports, pin names and order, formats, the configuration protocol,
the pipeline, the latency of 14 cycles and ties to the lower candidate are
those of ``pce_lp``, and so are its SRAM clock gates, trie read skipping
and the fragment rule behind control bit 3. A configuration access to a
rule candidate of 28 to 31 behaves as one to an entry beyond a table
(interface specification, section 4). It carries no spare cells and keeps
no match-net reserve. Releases 1.1, 2.0, 3.0 and 4.0 are part of release
5.0 unchanged: their synthesized netlists, routed netlists and DEFs are
byte-equal to those releases', and their figures equal the records of runs
R14, R16, R18 and R20.

3.1 Runs
--------

The sources signed off are those of commit 1704934. Later commits add the
record, run records and documents, and change no source of any level.
``make signoff RECORD=1`` on a clean checkout of 1704934 (run R22) built
and signed off all seven levels, passed all 82 of its steps in
119 minutes and recorded the figures in ``runs/signoff.csv``:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c28: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the six released levels in the new ``runs/signoff.csv`` equal
those that R14, R16, R18 and R20 recorded, byte for byte, and
``release11``, ``release20``, ``release30`` and ``release40`` found the
synthesized netlists and the routed netlists and DEFs of the four releases
equal to their hashes. ``make release`` on a clean checkout of commit
f68296f (run R23), which holds that record, gave the following at the
release bars. All 82 steps passed in 107 minutes, nothing is
listed as pending, and every figure equals R22's:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_c28: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3.2 Figures of pce_c28
----------------------

The power at TT beside ``pce_lp``'s is given in the following table (runs
R22 and R20). SRAM power is the macros' Liberty power plus the
specification's estimates, so totals are estimates. The other figures of
``pce_c28`` against each target are in the README, and its outline,
columns, crossings, path classes, SRAM clocks and power by unit in the
specification, section 15.

=================================== ============ ============ ============
Figure                              ``pce_lp``   ``pce_c28``  Bound
=================================== ============ ============ ============
Total, one key a cycle              78.33 mW     86.53 mW     n/a
Standard cells, one key a cycle     13.91 mW     15.93 mW     n/a
Total, no keys                      31.03 mW     34.29 mW     38.0 mW
Standard cells, no keys             0.85 mW      0.99 mW      15% of full
Leakage of standard cells, SS       0.24 mW      0.29 mW      n/a
=================================== ============ ============ ============

3.3 Deliverables of pce_c28
---------------------------

The views of ``pce_c28`` are those of section 8, built by ``make
c28-handoff`` into ``build/pce_c28/handoff/``, and its hand-off check
passed 59 of 59 in R22. The integration notes (section 12) give its
outline, pin positions, feed points and the chip's power for 16 slices.

3.4 Open items
--------------

- The static drop on VSS is 2.75% (19.3 mV) at TT, 0.25 points under the
  bound, at the read registers beside rule SRAM 6. No change of the grid
  or the feed points was tried.
- The global route ends with six overflowing edges on M6 where the write
  data bus to rule SRAM 6 leaves the band, which detailed routing clears
  with no violation. The P11 registers were placed east of the east rule
  column, so the band's tree and read-back cross it eastward; the plan's
  second placement was not tried.
- The 10 ps hold margin after routing added 872 hold buffers.
- Rule SRAM 6 is on the SRAM clock spine by the attach step's rule for a
  late SRAM; the step has no setting that plans an SRAM onto the spine.
  The slice's frozen SRAM clock step keeps the arrival parsing weakness
  that ``pce_lp``'s step no longer has.
- The east merge fault is planted at the P12 merge only, and the reset
  case has no rule content on candidates 24 to 27 (verification plan,
  section 16).
- The items of release 4.0 that follow stay open.


4 Release 4.0
=============

Release 4.0 adds ``pce_lp``, a drop-in replacement of the slice for new
tapeouts with lower power with and without keys. Each of its 13 SRAMs is
clocked through a gate of its own, which opens only in the cycles that a
lookup or a configuration access needs the SRAM. A trie level that the walk
no longer needs is not clocked, and two kinds of register loads that
nothing reads are gone. Its die, pins, formats, configuration protocol, 24
candidates, pipeline and latency of 14 cycles are those of ``pce``. The
fragment rule is in its RTL behind control bit 3, as in ``pce_c16``, so
with the bit clear it behaves cycle for cycle as ``pce`` and with it set as
``pce_eco``. It carries no spare cells and keeps no match-net reserve, so
a later change of the rule's semantics is a base-layer ECO (design review
DR-28). Releases 1.1, 2.0 and 3.0 are part of release 4.0 unchanged: their
synthesized netlists, routed netlists and DEFs are byte-equal to those
releases', and their figures equal the records of runs R14, R16 and R18.

4.1 Runs
--------

The sources signed off are those of commit 0e39e67. Later commits add the
record, run records and documents, and change no source of any level.
``make signoff RECORD=1`` on a clean checkout of 0e39e67 (run R20) built
and signed off all six levels, passed all 67 of its steps in 78.4 minutes
and recorded the figures in ``runs/signoff.csv``:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the five released levels came out byte-equal to the record,
and ``make release11-unchanged``, ``make release20-unchanged`` and ``make
release30-unchanged`` passed. ``make release`` on a clean checkout of
commit b3ffc76 (run R21), which holds that record, gave the following at
the release bars. All 67 steps passed in 78.4 minutes, nothing is listed
as pending, and every figure equals R20's:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4.2 Figures of pce_lp
---------------------

The power at TT against the slice's is given in the following table (runs
R14 and R20). SRAM power is the macros' Liberty power plus the
specification's estimates, so totals are estimates. The other figures of
``pce_lp`` against each target are in the README, and its power by unit,
each lever's saving, the gate enables and the SRAM clock offsets in the
specification, section 14.

=================================== ============ ============ ============
Figure                              ``pce``      ``pce_lp``   Bound
=================================== ============ ============ ============
Total, one key a cycle              85.68 mW     78.33 mW     84.0 mW
Standard cells, one key a cycle     16.23 mW     13.91 mW     14.55 mW
Total, no keys                      69.61 mW     31.03 mW     35.0 mW
Standard cells, no keys             0.96 mW      0.85 mW      15% of full
Leakage of standard cells, SS       0.17 mW      0.24 mW      n/a
=================================== ============ ============ ============

4.3 Deliverables of pce_lp
--------------------------

The views of ``pce_lp`` are those of section 8, built by ``make
lp-handoff`` into ``build/pce_lp/handoff/``, and its hand-off check passed
61 of 61 in R20, with the die and pins compared with the slice's. The
integration notes (section 11) give its differences from ``pce`` and the
chip's power for 16 slices.

4.4 Open items
--------------

- The global route of ``pce_lp`` ends with two overflowing edges in the
  band, which detailed routing clears with no violation (run record 017).
- Its clock network has no lever of its own, and a recovery pass beyond
  the tree's repair changed no cell. Its standard cells draw 13.91 mW, 0.64
  mW under the bound.
- The closest SRAM clock is 35.1 ps ahead of the registers at FF, 2.1 ps
  above the 33 ps that hold at its inputs needs. The offsets rest on
  typical-only SRAM views.
- The trie_load mutant of the revisions is proved equivalent at the ports
  with scan enable low only. With scan enable free the difference that
  the miter finds comes from the RTL's model of shift, and the slot data
  fields do differ after a write of table 1 or 4; a scan unload that would
  show it was not run (run record 015, section 5).
- The items of release 3.0 that follow stay open.


5 Release 3.0
=============

Release 3.0 adds the 16-candidate derivative ``pce_c16`` for line cards
that need fewer rules a bucket: 16 candidates a bucket (1,024 rules in four
rule SRAMs), 11 SRAMs and a die of 31,224 um2, about 20% smaller than the
slice's, at 1.1 GHz. Ports, pin names and order, formats, the
configuration protocol, the pipeline and the latency of 14 cycles are
those of ``pce``. The fragment rule is in the derivative's RTL behind
control bit 3, which reset clears, so one netlist serves both revisions of
the requirements, and the customer's choice costs a configuration write.
A configuration access to a rule candidate of 16 to 31 behaves as one to
an entry beyond a table (interface specification, section 4). Releases 1.1
and 2.0 are part of release 3.0 unchanged: their synthesized netlists,
routed netlists and DEFs are byte-equal to those releases', and their
figures equal the records of runs R14 and R16.

The derivative carries no spare cells and keeps no match-net reserve. With
the rule and its bit in the netlist, no late change that the requirements
name is left, and spares derived from the rule would serve no change of
either revision (design review DR-28). A later change of the rule's
semantics is therefore a base-layer ECO, or, if the customer names it
before tapeout, gets a spare set derived from it.

5.1 Runs
--------

The sources signed off are those of commit ca23257. Later commits add
the proof of the revisions' mutant survivor and its CI step, the record,
run records and documents, and change no source of any level. ``make
signoff RECORD=1`` on a clean checkout of ca23257 (run R18) built and
signed off all five levels, passed all 53 of its steps in 78.9 minutes and
recorded the figures in ``runs/signoff.csv``:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the four released levels came out byte-equal to the record,
and ``make release11-unchanged`` and ``make release20-unchanged`` passed.
``make release`` on a clean checkout of commit 98f4683 (run R19), which
holds that record, gave the following at the release bars. All 53 steps
passed in 79.8 minutes, nothing is listed as pending, and every figure
equals R18's:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A first attempt at R19 was stopped when the machine's cache ran out of
disk space, full of earlier runs' build folders, so that the project's own
checks could not write their logs. It was run again from an empty build
folder.

5.2 Figures of the derivative
-----------------------------

The figures of R18 against each target of the derivative are given in the
following table. SRAM timing, SRAM power and the IR drop rest on
typical-only SRAM views and are estimates. The layout picture is
``doc/images/pce_c16_layout.png``.

================================ ============================== =================================
Target                           Limit                          ``pce_c16``
================================ ============================== =================================
Setup at SS with 5% OCV, func    slack at least 0 at 909 ps     +49.2 ps
Setup at TT and FF, func         slack at least 0               +233.8 ps, +280.1 ps
Setup at SS, TT and FF, shift    slack at least 0 at 10 ns      +4.60, +4.69, +4.75 ns
Hold, func and shift             slack at least 0               +37.8 ps SS, +21.7 ps TT,
                                                                +8.7 ps FF
Throughput                       1,000 per 1,000 cycles         1,000
Latency, rule data to winner     at most 16 and 3 cycles        14 and 3 cycles
Port budgets                     410 ps in, 455 ps out          met, port skew 17.5 ps at SS
Die area                         30,000 to 31,900 um2           31,224 um2 (215.35 x 144.99 um)
Starting utilization             50%, 3:2 east-west             50.0% (211.03 x 140.67 um core),
                                                                51.1% placed
Synthesized cells                at most 39,000                 19,577 without buffers and ties
Placed and routed cells          n/a                            23,976, no spare cells
SLVT share                       at most 28% of cells           7.4%
Static IR drop at TT             at most 3% a rail              1.47% VSS (10.3 mV), 1.25% VDD
Idle standard-cell power         at most 15% of full            6.5% (0.88 of 13.57 mW)
Total power at TT (estimate)     none                           70.54 mW, 56.97 mW in SRAMs
Scan                             eight chains, shift simulated  8 chains of 787 and 788, pass
Four-state reset check           no unknown control output      pass
Coverage, mutants                90%; 85% of 30, 70% of 20      100%; 100%, 100%
Planted faults                   caught                         13 of 13
================================ ============================== =================================

5.3 Deliverables of the derivative
----------------------------------

The derivative's views are those of section 8, built by ``make
c16-final`` and ``make c16-handoff`` into ``build/pce_c16/``. ``make
c16-handoff-check`` holds them to the integration notes, and passed 59 of
59 in R18. The integration notes (section 10) give its pins, budgets,
feed points and power.

5.4 Open items of release 3.0
-----------------------------

The open items of releases 1.1 and 2.0 (sections 3.4 and 7) stand for
the derivative too. In addition:

- All 11 SRAM clocks of the derivative come 17.9 to 26.4 ps early at FF,
  less than the 33 ps that hold at their inputs needs, and hold repair
  makes up the rest with buffers.
- The derivative has no spare cells, so any change of it needs new base
  layers.
- The trie read load mutant of the revisions (section 6.4) is now proved
  equivalent at the ports with scan enable low, by an unbounded model
  check of a miter (run record 015), which CI runs. The equivalence
  checker did not decide it. With scan enable free it is not equivalent.
  In R18 sign-off drew it in both revisions and set it aside by its own
  analysis, where in R16 and R17 it had counted it as a survivor.

6 Release 2.0
=============

Release 2.0 adds the 1.2 GHz speed grade of the slice, ``pce_g12``, and its
fragment-rule revision, ``pce_g12_eco``, a metal-only change on the routed
``pce_g12`` base. The grade has the function, pins, pin positions,
pipeline, latency of 14 cycles, 13 SRAMs, outline and scan of release 1.1,
at 833 ps at SS with the same OCV and uncertainties. It is built from the
same RTL, with its own constraints, flow settings and design description,
by the targets of the Makefile with ``GRADE=g12`` (``make g12-final``,
``make g12-eco``). Release 1.1, ``pce`` and ``pce_eco``, is part of
release 2.0 unchanged: its synthesized netlist, routed netlists and DEFs
are byte-equal to release 1.1's, and its figures equal the record of run
R14.

6.1 Runs
--------

``make signoff RECORD=1`` on a clean checkout of commit 1e8c6b2 (run R16)
built and signed off all four levels and recorded their figures in
``runs/signoff.csv``:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Of its 43 steps, 42 passed. The four-state reset check of the grade's
revision failed, because it looked for ``design.json`` in a copy that
holds ``design_g12.json``. Commit 09eb595 mends the script and holds the
record. ``make release`` on a clean checkout of 09eb595 (run R17) gave the
following at the release bars:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels

All 43 steps of R17 passed, in 59.6 minutes, with nothing listed as
pending. Every figure equals R16's except the mutant score of
``pce_g12_eco`` (section 6.4), and the record check passed on all four
levels.

The frozen check of ``pce_g12_eco`` against the grade's final DEF found no
change in any of its items:

::

  ports, pins, pin_order, outline, clock_tree, placement, base_layers,
  layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
  cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 912

6.2 Figures of the 1.2 GHz grade
--------------------------------

The figures of R16 against each target of the grade are given in the
following table. SRAM timing, SRAM power and the IR drop rest on
typical-only SRAM views and are estimates. The layout picture of the grade
is ``doc/images/pce_g12_layout.png``.

================================ ============================== ========================= =========================
Target                           Limit                          ``pce_g12``               ``pce_g12_eco``
================================ ============================== ========================= =========================
Setup at SS with 5% OCV, func    slack at least 0 at 833 ps     +43.6 ps                  +26.9 ps
Setup at TT and FF, func         slack at least 0               +194.6 ps, +240.5 ps      +194.5 ps, +240.5 ps
Setup at SS, shift               slack at least 0 at 10 ns      +4.63 ns                  +4.63 ns
Hold, func and shift             slack at least 0               +28.2 ps SS, +16.7 ps TT, +28.2 ps SS, +16.6 ps TT,
                                                                +8.1 ps FF                +8.1 ps FF
Throughput                       1,000 per 1,000 cycles         1,000                     1,000
Latency                          at most 16 cycles              14 cycles                 14 cycles
Port skew at SS, func            at most 41.65 ps               18.8 ps                   18.7 ps
Die area                         38,600 to 39,400 um2           39,016 um2                39,016 um2
Outline, macros, pins            those of release 1.1           equal (13 macros, 215     equal
                                                                pins)
Starting utilization             48 to 53%                      49.1%                     49.1%
Synthesized cells                44,000                         21,733                    21,784
Placed cells, spares included    none                           27,566                    27,566
Spare cells                      half again of the change       701, 100 ties             407 used
Static IR drop at TT             at most 3% a rail              1.91% VSS, 1.67% VDD      1.92% VSS, 1.69% VDD
Power at TT, one key a cycle     none (estimate)                93.63 mW                  93.76 mW
Idle standard-cell power         at most 15% of full            6.3%                      6.2%
SLVT share                       at most 28% of cells           5.3%                      5.3%
ECO cells added or moved         at most 400                    n/a                       0 added, 0 moved
Frozen base                      unchanged                      n/a                       unchanged, base layers
                                                                                          included
Slack through the match nets     50 ps in the base, above 0     +85.6 ps                  +44.2 ps
SRAM clocks early, SS and FF     aim 45 ps at FF                23.1 to 36.1, 14.0 to     23.1 to 36.1, 14.1 to
                                                                26.8 ps                   26.8 ps
Routing, DRC, LVS                0 violations, 0 markers, pass  0, 0, pass                0, 0, pass
Coverage and mutants             90%; 26 of 30, 14 of 20        100%; 30, 20              100%; 30, 20 (R16), 29,
                                                                                          20 (R17)
================================ ============================== ========================= =========================

The grade was closed by the flow's threshold swaps and sizing, with no RTL
change. Its layout keeps a reserve for the revision at the first priority
level and at the read-back register, and the base was frozen only after a
trial revision on it met setup at SS on every endpoint and hold at FF (run
record 012). The figures of ``pce`` and ``pce_eco`` in R16 equal those of
section 9, except the mutants of ``pce_eco``, of which 29 of 30 were caught
in R16 and R17 (section 6.4).

6.3 Deliverables of the grade
-----------------------------

The grade's views are those of section 8, built by ``make g12-final``,
``make g12-handoff`` and ``make g12-eco`` into ``build/pce_g12/`` and
``build/pce_g12_eco/``. ``make g12-handoff-check`` and ``make
g12-eco-handoff-check`` hold them to the integration notes and to the 1.1
layout's die and pins, and both passed 61 of 61 in R16. The integration
notes (section 9) give the grade's budgets and power.

6.4 Open items of release 2.0
-----------------------------

The open items of release 1.1 (section 10) stand for both grades. In
addition:

- Each run draws its mutants anew. ``pce_eco`` caught 29 of its 30 in R16
  and R17, and ``pce_g12_eco`` 30 of 30 in R16 and 29 of 30 in R17 (the
  bar is 85%), with the same survivor in each. It holds the valid and
  write terms of a trie level's read load at 1 (``trie_load`` in
  ``rtl/pce.sv``). A write or an empty slot would then take the trie's
  read data into its data field, which no later stage reads for such a
  slot, so the mutant looks equivalent at the ports. It was not proven so,
  and the testbench and cases are locked.
- All 13 SRAM clocks of the grade come 14.0 to 26.8 ps early at FF, less
  than the 33 ps that hold at their inputs needs, and hold repair makes up
  the rest with buffers.

7 Release 1.1
=============

Release 1.1 delivers the ACL classification slice in two revisions: the
base ``pce``, which now carries spare cells for the fragment rule, and the
fragment-rule revision ``pce_eco``, which is wired from those spares in
metal alone. The revision adds, moves and resizes no cell, keeps the base's
fill, and changes only signal wires and vias on M1 to M7, so that the rule,
once the customer approves it, costs metal masks only. Both revisions have
the same outline, pins, clock tree and power grid. The RTL is frozen, and
the fragment rule's RTL patch is that of release 1.0.

The sources signed off are those of commit fc95bf0. Later commits change
only documents, run records, the recorded figures and a CI step. ``make
signoff RECORD=1`` on a clean checkout of fc95bf0 (run R14) gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

All 21 steps of the run passed, the project's own checks among them, and
the figures were recorded in ``runs/signoff.csv``. ``make release`` on a
clean checkout of commit c10614f (run R15), which holds that record, gave
the following at the release bars, with all 21 steps passing, nothing
listed as pending and every figure equal to R14's:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check of the revision compared its layout with the base's final
DEF and found no change in each of its items:

::

  ports, pins, pin_order, outline, clock_tree, placement, base_layers,
  layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
  cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0

7.1 Spare cells
---------------

The spare set is derived from the fragment change mapped onto the spare
types, with half again of each type in each cluster (Cootehill-PCE
specification, section 10.1). It holds 703 spares and 100 tie cells in 24
decode clusters at the candidates' port-field registers, 24 match clusters
at the match nets' loads and one cluster beside the C10 configuration
field register, 67.6 um2 in all. The revision uses 407 of them, and the
new control bit is the spare flop ``spare_c10_flop_0``. The spares by type
are given in the following table, from the placement report and the
revision's assignment report of R14.

======================= ============ ======== ========
Cell                    Clusters     Spares   Used
======================= ============ ======== ========
NAND2x1 (RVT)           decode, C10  344      221
NOR2x1 (RVT)            decode, C10  131      79
INVx1 (RVT)             decode, C10  51       26
OAI21x1 (RVT)           decode, C10  50       25
BUFx4 (RVT)             decode, C10  26       5
NAND2x2 (SLVT)          match, C10   51       26
INVx2 (SLVT)            match        48       24
SDFHx1 (RVT)            C10          2        1
TIELOx1 (RVT)           all          100      ties
======================= ============ ======== ========

The synthesized size and the starting utilization leave the spares out, as
before, and the placement report gives them on a line of their own.

7.2 Release 1.0
---------------

Release 1.0 is rebuilt from commit 2d379ae (runs R11 and R12, run records
009 and 010). In it the revision added 209 cells to the routed base, so any
change, the fragment rule included, needed new base layers.

8 Deliverables of release 1.1
=============================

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
integration notes, and both passed 59 of 59 in R14. The LEF abstract now
leaves every VDD and VSS strap open on M9, with 1.0 um of clearance, where
release 1.0's obstruction covered the whole die. Both revisions have the
same scan chains, since the new bit is a spare flop. The Cootehill-PCE
integration notes describe the views, the clock, reset, scan, power feed
and port budgets.

9 Figures of release 1.1
========================

The figures of R14 against each target are given in the following table.
SRAM timing, SRAM power and the IR drop rest on typical-only SRAM views and
are estimates.

================================ ============================== ========================= =========================
Target                           Limit                          ``pce``                   ``pce_eco``
================================ ============================== ========================= =========================
Setup at SS with 5% OCV, func    slack at least 0 at 909 ps     +56.8 ps                  +25.8 ps
Setup at TT and FF, func         slack at least 0               +240.6 ps, +280.5 ps      +240.4 ps, +280.3 ps
Setup at SS, shift               slack at least 0 at 10 ns      +4.63 ns                  +4.63 ns
Hold, func and shift             slack at least 0               +34.0 ps SS, +19.7 ps TT, +34.0 ps SS, +19.7 ps TT,
                                                                +8.1 ps FF                +8.2 ps FF
Throughput                       1,000 per 1,000 cycles         1,000                     1,000
Latency                          at most 16 cycles              14 cycles                 14 cycles
Port skew at SS, func            at most 45.5 ps                13.0 ps                   13.1 ps
Die area                         38,600 to 39,400 um2           39,016 um2                39,016 um2
Synthesized cells                44,000 (1.5 times at sign-off) 21,639                    21,822
Placed cells, spares included    none                           27,534                    27,534
Spare cells                      half again of the change       703, 100 ties             407 used
Static IR drop at TT             at most 3% a rail              1.72% VSS, 1.29% VDD      1.72% VSS, 1.30% VDD
Power at TT, one key a cycle     none (estimate)                85.68 mW                  85.82 mW
Idle standard-cell power         at most 15% of full            5.9%                      5.9%
SLVT share                       at most 28% of cells           4.5%                      4.5%
ECO cells added or moved         at most 400                    n/a                       0 added, 0 moved
Frozen base                      unchanged                      n/a                       unchanged, base layers
                                                                                          included
Slack through the match nets     50 ps in the base, above 0     +74.8 ps                  +41.2 ps
SRAM clocks early, SS and FF     aim 45 ps at FF                25.3 to 55.3, 12.9 to     25.3 to 55.4, 12.9 to
                                                                34.9 ps                   34.9 ps
Routing, DRC, LVS                0 violations, 0 markers, pass  0, 0, pass                0, 0, pass
Coverage and mutants             90%; 26 of 30, 14 of 20        100%; 30, 20              100%; 30, 20
================================ ============================== ========================= =========================

10 Open items of release 1.1
============================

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
- The LEF with its supply straps open on M9 has not been tried with the
  chip's grid tools.
- The spares serve the fragment rule alone. Any other late change still
  needs new base layers.
