.. ==========================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ==========================================================================

================================
Cootehill-PCE design review
================================

1 Review
========

The plan of Cootehill-PCE was reviewed once before design work began, from
the requirements and the plan alone. Concrete cases were worked through it
step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Its budgets were recomputed, and only faults that a failing case
could show were recorded. The plan was then fixed as stated below.

Findings DR-11 to DR-13 were found later, while the specification was
written, from the plan and the Cootehill-PCE interface specification.
Findings DR-14 and DR-15 come from the reference model's capacity run. They
were worked and fixed in the same way, and the change of DR-14 to the trie
entry format was reviewed against DR-1 and DR-2 again.

Findings DR-16 to DR-19 come from a second review of the plan against the
requirements, made after the base revision was signed off. Each case was
turned into a test or check and run on the design as it then stood. Cases
that the design already handled are kept, with the test that shows it,
because they held for the plan.

Findings DR-20 to DR-22 concern release 1.1, which adds spare cells to the
base so that the fragment rule can be made in metal only (Cootehill-PCE
specification, section 10). They were worked in the same way, on trial
builds of the metal-only revision.

Findings DR-23 to DR-25 concern release 2.0, the 1.2 GHz speed grade
``pce_g12`` and its metal-only revision ``pce_g12_eco`` (Cootehill-PCE
specification, section 12). The plan of the grade was reviewed against the
requirements, both locked limits files, the locked testbench and the 1.1
release's specification, sign-off configurations, run records and floorplan
script. No locked limit was found to misstate the requirements.

Findings DR-26 to DR-29 concern release 3.0, the 16-candidate derivative
``pce_c16`` (Cootehill-PCE specification, section 13). The plan of the
derivative was reviewed against the requirements, the locked limits of the
slice and of the derivative, and the released specification, interface
specification, package, ingress, rule array and priority RTL, floorplan
script, ECO patches, case generator and run record R9. The derivative's
limits file was found without a misstatement, its die goal reachable only
with the fix of DR-26.

Findings DR-30 to DR-32 concern release 4.0, the power-recovered slice
``pce_lp`` (Cootehill-PCE specification, section 14). Its plan was
reviewed against the requirements, the locked limits of the slice and of
``pce_lp``, and the released specification, trie, action and rule array
RTL, SRAM clock steps and run R14. No locked limit was found to misstate
the requirements.

Findings DR-33 to DR-35 concern release 5.0, the 28-candidate derivative
``pce_c28`` (Cootehill-PCE specification, section 15). Its plan was
reviewed against the requirements, the locked limits of ``pce_lp`` and
``pce_c28``, and the released specification, interface specification,
``pce_lp``'s RTL and flow steps, the floorplan script and the run records
of releases 3.0 and 4.0. The derivative's limits file was found sound. Its
die goal's upper bound was then tightened from 43,900 to 43,600 um2, which
is what 49% starting utilization with 8% more cell area gives.

Findings DR-36 to DR-38 concern release 6.0, the wide-trie derivative
``pce_wt`` (Cootehill-PCE specification, section 16). Its plan was
reviewed against the requirements, the locked limits of ``pce_lp`` and
``pce_wt``, the locked testbench and cases, and the released
specification, interface specification, ``pce_lp``'s trie, ingress and
top RTL and its path classes of run R20. The derivative's limits file was
found sound. Its 2.0 mW for a 256 x 128 SRAM lies above the 1.5 mW that
the requirements give for an SRAM other than a rule SRAM, so the drop
and idle power are judged against a larger load than the requirements
ask.

Findings DR-39 to DR-41 are faults of the released levels and their
checks, found after release 6.0, each shown by the check that now covers
it. They are fixed in the sources after commit f90f333, which change
every level, and run R27 (``make signoff RECORD=1`` on a clean checkout of
commit 7c5f9f3) lays out every level again from them. The 1.2 and 1.1 GHz
grades were laid out again once more, after their spare sets were mapped
again, in runs R28 and R29 (their steps of ``make signoff RECORD=1`` on
clean checkouts of commits 70d6fac and 00dbdf3).

2 Findings
==========

The findings, their failing cases, severity, fixes and the test or run that
covers each are given in the following table. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Trie cannot resolve host prefixes. With 8-bit addresses formed by
       concatenation and 16 nodes a level, a lookup reaches about 21 key
       bits. Destination prefixes 192.168.1.0/24 (permit) and
       192.168.1.10/32 (deny, higher priority) then give keys 192.168.1.10
       and 192.168.1.11 the same code, so one of them gets the wrong rule.
     - High
     - Node entries carry a child base and a stride, and the next address
       is an 8-bit add. Leaf entries compare a tail of up to 24 key bits, so
       a /32 resolves within three reads. The Cootehill-PCE specification
       states the trie's capacity (section 2.4).
     - Model run on prefix sets sized to the rule capacity (about 600 a
       field, half /32, this case included), reporting what fits.
       ``+test=prefixes`` on the boundary addresses of each prefix.
   * - DR-2
     - Codeword widths too narrow. 24 port ranges, [1024-65535] and [0-1023]
       holding 22 single ports, need 6 code bits against 5. A /16 with 512
       host rules needs 11 address bits against 10, and eight protocols
       need 4 bits against 3. The 64-bit rule had no room left for explicit
       length fields.
     - High
     - Each field holds its codeword, a marker 1 and zeros. Widths of 13,
       13, 8, 8 and 5 bits give 12-bit address, 7-bit port and 4-bit
       protocol codewords beside a 7-bit priority, an 8-bit action index and
       the update and replace bits. An all-zero field never matches.
     - Model cases with the three sets above. ``+test=widths``, whose rule
       table holds every field at its widest codeword.
   * - DR-3
     - Hitless change needs free room. Bucket 37 holds 24 rules, and growing
       one subnet recodes 8 of them. Their copies with the replace bit set
       must sit in the same bucket before the flip, and changed level-2 or
       level-3 trie nodes cannot be rewritten in place.
     - Medium
     - Software keeps spare candidates in each bucket that a change touches
       and spare trie nodes. Levels 2 and 3 change by copied nodes behind
       the level-1 bank flip. Capacity stays 64 x ``CANDIDATES``.
     - ``+test=hitless``, a whole update (mask, copies, flip, cleanup) on a
       populated table with a key every cycle, each result checked against
       the model.
   * - DR-4
     - Quarter-row writes lost or merged into another row. A lone write to
       candidate 9 of bucket 37 waits in staging, so a read or lookup behind
       it sees the old rule. The next last-quarter write to bucket 12 then
       writes row 12 with the quarters of bucket 37.
     - Low
     - Staging is tagged with the SRAM, the bucket and a quarter mask. A row
       is written only when its four quarters have arrived, and a quarter
       for another row restarts staging. The interface specification
       (section 6.4) states that the row becomes visible at that write.
     - ``+test=staging``, with interrupted, reordered and lone quarter
       writes, each followed by a read and a lookup of both rows.
   * - DR-5
     - Scan enable constant in both modes. Held at 1 in shift, ``scan_en``
       makes the flow's timer treat the clock gates as stopped, so no scan
       hop gets hold repair. At FF a direct QN to SI hop tolerates about
       25 ps of skew, and hops cross gate subtrees. Sign-off's check
       ``constrained`` also rejects an inserted enable that keeps one value
       in every mode.
     - High
     - Functional mode holds ``scan_en`` at 0. Shift mode leaves it free
       with an input delay at 10 ns, and so does the SDC of the layout flow.
     - Sign-off ``slack`` and ``constrained`` in both modes on the routed
       design. Scan shift simulation through all chains.
   * - DR-6
     - Fragment bit breaks key order or needs nine flops. A bit in the
       control register sampled at T1 must travel nine stages to C10. Read
       live at C10 instead, a control write at edge c changes the results of
       lookups c-8 to c-1, which are ahead of it, and can pair old tables
       with the new rule.
     - Medium
     - The fragment bit is a one-flop table at C10, written and read back by
       a control packet's slot as it passes C10. The base reserves its
       position (reads zero) and a clock leaf in the band.
     - The fragment rule revision's run, with a control write between
       fragment lookups, checked against the ECO model. The ECO's frozen
       check and its count of added and moved cells.
   * - DR-7
     - Synchronous reset cannot clear gated registers. From an all-ones
       start with ``rst_n`` low for 16 cycles and no packet, the control
       register's gate never opens. Bank and both masks are still 1 after
       reset, and bank-0 tables miss. A full staging mask commits stale
       quarters on the first rule write after reset.
     - Medium
     - The internal reset is ORed into the enable of each gate whose
       registers reset must clear (control register, staging tag and mask,
       C10 leaf).
     - Gate-level simulation from all ones and from random starts
       (sign-off ``gatesim``). The reset X check, in which no control output
       is unknown after reset.
   * - DR-8
     - Reset edges off by the reset tree's depth. With ``rst_n`` registered
       and distributed through two more levels, keys at the first three
       edges that sample ``rst_n`` low are accepted, and ``res_valid`` stays
       high while reset is asserted.
     - Low
     - The key register's valid takes ``rst_n`` sampled at the same edge as
       ``key_valid``. The interface specification (section 8) states,
       counted from ``rst_n``, when ``res_valid`` falls and when the first
       packet after reset is accepted.
     - ``+test=reset``, with reset asserted in mid-traffic, a key in the
       first cycle of reset and a key in the first cycle after reset ends.
   * - DR-9
     - Twenty-eight candidates do not fit the floorplan. Seven rule SRAMs
       need a column of four, 187 um tall, against a core height of about
       172 um at 3:2 and 50% utilization.
     - Medium
     - ``CANDIDATES`` is chosen among 16, 20 and 24. 28 would need a new
       floorplan and review.
     - The first synthesis cell count, and the run record that sets
       ``CANDIDATES``. Run R9 synthesized 28 too (22,556 cells, 14 SRAMs)
       and found its rule column 208.8 um tall with halos, against about
       163 um at 3:2 and 50% utilization.
   * - DR-10
     - Last tree stage crosses the east rule column. Two tree levels (about
       305 ps each in LVT at SS), 130 um over the east rule SRAMs, clock to
       output, setup, uncertainty and derate come to about 920 ps against
       909.
     - Low
     - The whole tree stays in the band, and the winner is registered there
       at P12. The crossing to the action SRAM is made in A13, which has
       about 430 ps to spare.
     - Placed timing at SS, with the P11, P12 and A13 paths shown in the run
       record.
   * - DR-11
     - Valid chain behind the stage gates repeats packets. The plan puts each
       stage's registers behind a gate enabled by the previous stage's valid
       and names the valid chain among the gated groups. With one key at
       edge 0 and none after, the key gate is closed at edge 1, the K0 valid
       keeps its 1, and the packet is captured again at each later edge.
       ``res_valid`` then stays high from edge 14 on.
     - Medium
     - The slot valids, K0 to the result valid, are clocked on every edge
       outside the gates, and reset acts on them directly. The gated
       registers keep their enables.
     - All bench runs with gaps between packets (``+test=config``,
       ``+test=priority``), ``+test=idle`` and sign-off ``gatesim``.
   * - DR-12
     - A short reset admits a packet that the interface rejects. With
       ``rst_n`` low at edge E only, ``key_valid`` AND ``rst_n`` accepts a
       write to the source port table sent at E+1. It lands at T1 (edge E+2),
       and the internal reset, three registers deep, drops the packet at
       E+3. The interface specification (section 8) accepts no packet
       before E+n+3.
     - Low
     - The key register's valid also requires one register of each level of
       the reset tree to be released, that is ``rst_n`` high at edges e-1 to
       e-3. Each leaf of the reset tree is three registers deep.
     - ``+test=reset`` with resets of one and two edges, a key in the first
       cycle after each reset ends, and a read of the written table after
       E+n+3.
   * - DR-13
     - Port and protocol changes are not hitless as written. Range bounds
       and valid bits are not banked. Following the interface
       specification, section 7, software adds [1024-2047] inside
       [1024-65535] by writing a free entry at a lower index with its new
       code in the inactive bank, and the entry takes part in lookups at
       once. A lookup of port 1500 before the flip gets the entry's
       active-bank code, which no old rule expects, and misses.
     - Low
     - No hardware change. An entry written before the flip carries, in the
       active bank's code field, the code that its ports or protocol get
       from the current table (Cootehill-PCE specification, section 2.6).
       The interface specification, section 7, now says the same.
     - ``+test=hitless``, which adds a destination port range and a
       protocol entry and removes a protocol inside a running change, with
       a key every cycle, then removes a destination port range and gives
       its code to another range.
   * - DR-14
     - A leaf cannot resolve a host inside a longer prefix. Levels index
       7 + 8 + 8 = 23 address bits, and a leaf returned only a hit or a
       miss code. A level-3 leaf reached by 192.168.1.10 also serves
       192.168.0.x, so the miss code cannot be both the /24's and the
       parent's, and the DR-1 pair does not resolve (reference model,
       capacity report).
     - High
     - A 4-bit outer field in the leaf selects the miss code only where the
       upper tail bits match, and other addresses keep the parent node's
       code (interface specification, section 5.2).
     - Model unit tests. ``+test=prefixes`` with the DR-1 pair and its
       boundary addresses. ``+test=leaves``, with a leaf at each level of
       both tries in 29 shapes, each looked up on its tail with single bits
       changed.
   * - DR-15
     - The tries do not hold the planned prefix sets. With 600 prefixes a
       field, half of them hosts, the model's builder placed 188 source and
       162 destination prefixes: a node of stride s owns a window of 2^s
       entries in a 256-entry pool, and scattered hosts need many windows.
     - Medium
     - No hardware change within three 256 x 64 SRAMs a translator, which
       the requirements fix. The builder indexes only the bits that tell a
       region's prefixes apart and inserts cheap prefixes first: 361 and
       360 of 600 fit, with the DR-1 set. The specification states this
       capacity (section 2.4).
     - ``tests/cases/capacity.txt``, written by the case generator.
   * - DR-16
     - Trie cannot load clustered hosts and nested subnets. Node pointers
       could index any bits but not check the ones they skipped, and a leaf
       resolves three outcomes, so the unchecked bits fell to one leaf tail
       of at most 24 bits. 10.1.1.0/24 with 10.1.1.1 and 10.1.1.2 loaded
       (the node's shift separated the hosts), but a /24 with 8 random
       hosts fitted 8 of 9 prefixes, with 32 hosts 16 of 33, a chain from
       10.0.0.0/8 down to two hosts 4 of 7, and ten /24s with 20 hosts each
       69 of 210.
     - High
     - A node entry carries a guard of up to 23 bits that every prefix below
       it shares, checked beside the child index add; a miss ends the walk
       with the node's code (interface specification, section 5.2). The
       /24 with 8, 32 or 128 hosts now fits whole, and the 600-prefix sets
       fit 456 and 455 (was 361 and 360). Still open: the chain fits 5 of 7
       and the ten clustered /24s 89 of 210, because a guarded node's code
       is both its miss code and its children's default, so every child
       below the guarded prefix needs an entry of its own.
     - Model unit tests. ``+test=prefixes`` with the three-prefix case, the
       chain, a /24 with 128 hosts and the clustered set, every boundary
       address looked up. ``+test=leaves`` with guards at levels 1 and 2,
       each guard bit changed alone. ``tests/cases/capacity.txt``.
   * - DR-17
     - Configuration reads look like lookup results. A read of an entry whose
       bit 63 is 1 returned the raw entry, which the action block, seeing
       only ``res_valid`` and the result layout, takes as a hit with an
       action. The sender knows the read slots, the receiver does not.
     - High
     - A read returns one half of the entry in bits 31:0, chosen by packet
       bit 81, with hit 0 and candidate code 31 in bits 55:51. No lookup
       result carries that code: a hit names candidates 0 to 23 and a miss
       names 0 (interface specification, section 6.2).
     - ``+test=config``, which reads trie, rule and action entries with bits
       63 and 31 set, both halves, between lookups every cycle. Every read
       result of every bench run is compared in full. The reset X check.
   * - DR-18
     - The frozen base may lack what the ECO flop needs. A base that decodes
       the table number early carries only an action-access flag past R8,
       so at R9 a control write cannot be told from another write, and a
       C10 gate enabled by lookup valids alone gives the new flop no clock
       in a configuration slot.
     - Medium
     - Already handled in the base: every slot carries the write flag, the
       table number, the index and the data to A13, and the C10 gate opens
       for every R9 slot and in reset. The match nets are now also kept by
       name for the ECO's gates.
     - ``make eco-provisions`` on the placed netlist in CI and on the final
       netlist at sign-off, which evaluates the C10 gate enable over its
       cone. The ``pce_eco`` build and its sign-off on the frozen base.
   * - DR-19
     - A key accepted at the first edge after reset is lost in the reset
       tree. With K0 valid as ``key_valid`` AND ``rst_n``, a key at the
       first edge that samples ``rst_n`` high is accepted while later
       stages are still held in reset, and each tree level added later
       loses one more key.
     - Medium
     - Already handled as DR-12: the tree depth is fixed at three registers
       for every leaf (Cootehill-PCE specification, section 4.3), K0 valid
       also needs one register of each level released, and the first
       accepting edge is E+n+3 (interface specification, section 8).
     - ``+test=reset``, with resets of one, two, three and five edges,
       writes offered in the three cycles after each, which must be
       dropped, and the first accepted packet read back. The reset X check
       reads the control register at E+n+3.
   * - DR-20
     - A spare flop on the wrong leaf cannot become the fragment-rule bit.
       On a rule-data leaf, whose gate opens only for a lookup or read of
       its SRAM, a control write followed by an idle slot finds the gate
       closed at edge 10, so the bit is never written and reset never
       clears it. Moving its clock pin would break the frozen clock tree.
     - High
     - Two spare flops are sinks of the C10 gate's output net, created
       before clock tree synthesis beside the C10 configuration field
       register (``u_slot_c10.config_out[3]``), with the data input tied
       low and stitched into the scan chains. The revision turns one of
       them into the bit by metal alone.
     - ``make eco-provisions``, which traces both spare flops through the
       clock tree to the C10 gate and checks their tie, scan enable and
       chain, and failed on the release 1.0 base and on a copy with one
       flop moved to another leaf. The ``fragment`` run and the sign-off
       (equiv, rtl, frozen clock tree) of the metal-only revision.
   * - DR-21
     - The match-net reserve is not measured through a spare, and is thin.
       A spare placed before the comparators have a place sits far from
       the match net's loads, and its detour spends the reserve unseen
       until the base is frozen.
     - High
     - The spares are created after the first global placement and follow
       their anchors after the timing-driven placement. The match gate is
       a fast NAND2 and inverter pair beside each match net's loads. The
       port-field decode sits beside the candidate's rule registers, since
       trial E5, with the decode at the loads, loaded those registers'
       outputs, which also start the comparator paths, with wires of up to
       100 um, and the match paths fell to -130.1 ps. The 1.1 base was
       frozen only after trial E8 reached +41.2 ps through the match nets
       at SS and +9.2 ps of hold at FF.
     - ``make eco-match-slack`` (at least 0 ps at SS) and hold at FF in
       the trials E5 to E8 and in the release run (run record 011), and
       the distances that ``make eco-provisions`` bounds.
   * - DR-22
     - A general spare pool serves no function and blurs the size. Spares
       spread over other regions serve no change of either revision, and
       counting them in the size and utilization makes the project's
       figures disagree with the sign-off command's size.
     - Medium
     - No general pool. The set is derived from the fragment change mapped
       onto the spare types, half again of each type in each cluster
       (``flow/spare_set.txt``, written by ``make spare-set``). Spares are
       reported on a line of their own in the placement report, outside
       the synthesized size and the starting utilization.
     - The spare report and the spare count of ``make eco-provisions``
       against the mapped change, in the release run's record. Synthesized
       size (21,648) and starting utilization (49.1%) unchanged.
   * - DR-23
     - The freeze test of the grade's base misses the revision's worst
       path. The 1.1 revision's worst setup path (+25.8 ps at SS) ends at
       the read-back register ``u_slot_c10.config_out[3]``, not at a
       match net (+41.2 ps). At 833 ps it is about 50 ps short, and a base
       frozen on the match-net test alone cannot be closed by a metal-only
       change.
     - High
     - The grade's base keeps a reserve on every path that the revision
       lengthens. Its layout constraints give the first priority level's
       registers 50 ps and the read-back register 60 ps of setup
       uncertainty above the 27 ps. The base is frozen only after a trial
       metal-only revision reaches at least 0 ps of functional setup at SS
       on every endpoint and 0 ps of hold at FF, with the base at 50 ps or
       more through the match nets.
     - The trial revisions GE1 to GE5 and the freezing trial's whole setup
       report at SS by class and hold at FF (run record 012), ``make g12-match-slack`` and
       ``make g12-eco-match-slack``, and the sign-off of ``pce_g12_eco``
       in the release run.
   * - DR-24
     - An RTL change shared by both grades rebuilds a different 1.1 base.
       The 1.1 base may be in fabrication with its metal-only revision
       waiting. A change applied to both grades makes the checkout build a
       new 1.1 netlist, placement and base layers, and the revision's
       frozen start moves with it.
     - High
     - The grade changes none of the 1.1 RTL, netlist, scripts and
       layout. It is selected by ``GRADE=g12``, which reads the grade's
       own design description, constraints and flow settings, with the
       1.1 build as the default. No RTL change was needed for the grade.
     - ``make release11-unchanged`` (the synthesized netlist, routed
       netlist and DEF of the 1.1 base equal release 1.1's by hash), run
       on a checkout of commit f90f333, the equivalence proof of the
       placed netlist in CI, and the 1.1 figures against the record of R14
       in the release run.
   * - DR-25
     - The grade's outline is derived again from its own area. The
       floorplan script sizes the core from the synthesized cell area, so a
       larger netlist at 833 ps grows the outline past the die area goal,
       and the pins, spread along each edge, move out of the slot.
     - Medium
     - The 1.1 die (240.84 x 162.00 um), core, macro columns and pin
       positions are fixed inputs of the grade's floorplan, taken from the
       1.1 synthesized netlist and placed design. The grade's starting
       utilization is reported against the floorplan check's 48 to 53%.
     - ``make g12-floorplan-check`` with the 1.1 placed design as
       reference (die, core, 13 macros and 215 pins equal), in CI and in
       the sign-off runs, and ``make g12-handoff-check`` with the 1.1
       routed design as reference (die and 215 pins), in the sign-off
       runs (R16, R17).
   * - DR-26
     - The derivative's die misses its area goal. A trie column of three
       42 um SRAMs with two halos below, between and above them is
       143.28 um, taller than the 50% core. With about 3,735 um2 of cells
       the core grows to 215.0 x 143.4 um at 48.2% starting utilization,
       inside the floorplan check's band, and the die is 32,400 um2, over
       the specification's 31,900.
     - High
     - The derivative's floorplan stacks the trie SRAMs with one halo at
       each column end and two between them (138.96 um), so that 50%
       starting utilization alone sets the core.
     - ``make c16-floorplan`` (core 211.03 x 140.67 um, die 215.35 x
       144.99 um, 31,224 um2), ``make c16-floorplan-check`` (51.1% placed,
       within 48 to 53%) and sign-off's goal on the die area, in CI and in
       the sign-off runs.
   * - DR-27
     - Folding the rule into the shared RTL breaks the released revisions.
       The revision builds apply their patch to a copy with ``--forward``,
       so edited package, priority or top sources make its hunks fail or
       declare the control bit twice, and ``pce_eco``, ``pce_g12_eco`` and
       the planted faults no longer build, while the 1.1 netlist hash still
       passes. Release 2.0 had no recorded hashes.
     - High
     - The derivative leaves byte-identical every source, constraint,
       layout script and setting that the 1.1 and 2.0 builds and their
       patches read. The make files only gain the derivative's targets, the
       revision's case list skips folders below ``tests/cases``, which
       leaves its input hashes as they were, and the flow check of the
       placed design
       accepts mirrored macros. None of these changes what the 1.1 and
       2.0 layouts are built from. The derivative's candidate count and
       rule live in
       ``rtl/c16/``, which only ``design_c16.json`` names. The 2.0
       synthesized netlist and the routed netlists and DEFs of ``pce_g12``
       and ``pce_g12_eco`` were hashed from release 2.0's build before any
       other change (``runs/release_2.0.sha256``).
     - ``make release11-unchanged`` and ``make release20-unchanged``, which
       build both revisions, run on a checkout of commit f90f333.
   * - DR-28
     - The derivative's spares would serve no named change. With the rule
       and its bit in the netlist, base and revision are one netlist, so
       spares derived from the rule serve no change of either. Placed
       beside the match loads and the C10 field only, they would not serve
       a change of which port fields count either, since its decode would
       read the port-field registers from up to 100 um away, as trial E5
       did.
     - Medium
     - The derivative carries no spare cells and no match-net reserve. A
       later change of the rule is a base-layer ECO, or gets a spare set
       derived from it once the customer names it.
     - The derivative's placement report (0 spare cells), and the README
       and release notes.
   * - DR-29
     - Regenerated cases fail on the derivative and miss its new bound. The
       base cases expect control bit 3 to read zero and no fragment to be
       blocked, which the derivative's live bit fails. The bound probes
       (rule entries 24 and 31, candidate 28 of bucket 5, the staging
       case's candidate 20) are fixed numbers, so at 16 candidates no case
       writes candidates 16 to 23 while a present row is partly staged, and
       an RTL whose bound stayed at 24 would lose that row's quarters and
       still pass.
     - Medium
     - The derivative's bench runs the revision's twelve cases generated at
       16 candidates with the bit live (``model/c16/gen_c16_cases.py``,
       ``tests/cases/c16``). The bound and staging probes take their
       candidates from the count, and at 24 the generator writes the
       revision's cases byte for byte.
     - ``+test=staging`` and ``+test=fragment`` of the derivative's bench,
       the planted fault ``c16_rule_bound`` (caught by
       ``+test=staging``), and ``scripts/check_c16_cases.sh`` in CI.
   * - DR-30
     - Skipping the action read on a miss loses the default action. A miss
       returns bits 50:0 of action entry 0 (Cootehill-PCE interface
       specification, section 5.6), which only the action SRAM holds. With
       its clock stopped on a miss, its output keeps the last hit's entry:
       the first miss of the workload window expects 0x42048b06bd195 and
       would return 0x227d4cc09a707, and all 472 misses among the window's
       3,200 results would be wrong. The skip is worth at most 0.44 mW.
     - High
     - The action SRAM is read on every lookup. Only trie levels are
       skipped.
     - ``+test=workload`` and ``+test=config`` on the RTL and the final
       netlist of ``pce_lp``, and the planted fault ``lp_action_gate_miss``,
       which ``+test=workload`` catches at exactly that first miss.
   * - DR-31
     - The trie skip enable misses setup at the clock gate. The walk bit is
       the guard compare (a 23-bit variable shift, XOR, length mask and
       reduction) of the entry registers, as deep as the child address
       path, the slice's worst path in early runs (+56.8 ps at SS in R14).
       A gate beside the SRAM pin gets its clock about 135 ps ahead of the
       registers, so its enable budget falls to about 588 ps, and an enable
       of that depth lands at -33 to -14 ps, under the 25 ps floor.
     - High
     - The walk bit is computed from the previous level's SRAM read data in
       its entry stage and registered beside the entry. A gate's enable is
       that flop and the stage's valid, ORed with the configuration access.
     - The enable class of the trial's path report after global routing
       (13 enables, each at least 25 ps), and sign-off setup in ``func``
       (run record 017).
   * - DR-32
     - The SRAM clock gates clash with the slice's early SRAM clock steps.
       The pre-CTS step takes every macro's clock pin off its net and the
       post-CTS step hangs it on an ungated branch through a new buffer, so
       the 13 gates would drive nothing and the idle slice would still draw
       about 69.6 mW. Balanced by the tree builder like any other gate, the
       SRAM pins would arrive at the register mean, about 33 ps short of
       the hold that their 2,102 inputs need (some 6,300 hold buffers).
       An ICGx2 is also about 7 ps slower than the buffer at FF, and ten
       SRAMs of the slice are already less than 33 ps early.
     - High
     - ``pce_lp`` has its own pre- and post-CTS steps, which keep each SRAM
       on its gate (ICGx3, beside the pin) and hang the gate where the SRAM
       pin, through the gate, arrives near 45 ps ahead of the registers at
       FF. The net after the root buffer is offered as a branch, so that an
       early one is within reach of every column. The gate's clock arrival
       is reported.
     - ``make lp-sram-clock-offsets`` (every SRAM at least 33 ps early at
       FF), ``make lp-sram-gates`` (each SRAM on its own gate, beside the
       pin), hold at FF, equivalence of the final netlist and the idle run
       at 35.0 mW or less (run record 017).
   * - DR-33
     - The wider east column takes width from the band. At 50% the core is
       about 245.6 x 163.7 um. Two trie columns with their gap and three
       33.25 um columns take 137.5 um, which leaves 108.1 um for the five
       channels against the slice's 115.5 um. The floorplan script's rule
       (12.64 um each and a share by cell area) would narrow the band from
       33.7 to about 30.5 um while it still faces six rule SRAMs and 1,536
       read bits. ``pce_c16``'s trial D3 overflowed with a 30.2 um band and
       1,024 read bits, and ``pce_lp``'s band already peaks at 99 to 101%.
       Keeping every channel of the slice instead gives a 44,530 um2 die at
       47.1%, above the goal.
     - High
     - A channel budget. The band keeps 33.7 um, the crossing channel gets
       about 17 um, the destination channel 16 um, the egress channel
       12.64 um and the ingress channel the remaining 28.8 um. The east rule
       column is flipped north to south if the band's read registers crowd
       one corner.
     - The global route of run C2, repeated by C3 (six edges on M6 one
       track over at the band's east edge, the fullest cell at 98%, no
       violation after detailed routing), ``make c28-floorplan-check``
       (51.1% placed, 18 of 18) and sign-off's goal on the die area
       (42,214 um2), in CI and in the sign-off runs.
   * - DR-34
     - Read-back of candidates 24 to 27 and control bit 3 were not planned
       across the column. A rule read goes from the R9 registers through the
       read-back multiplexer into the C10 configuration field in one cycle.
       For the seventh rule SRAM the select goes east and 64 bits come back
       over the east rule column, some 30 to 45 ps at SS, on a path class
       that was the worst of ``pce_eco`` (+25.8 ps) without any crossing. A
       register added later would return the read one slot late. Bit 3 is a
       flop written at C10, and with a copy of it carried east with the
       slot, a lookup just behind the control write that sets it would use
       the new value on candidates 0 to 23 and the old one on 24 to 27.
     - Medium
     - The read select travels east with the slot, the quarter is selected
       beside the seventh rule SRAM and registered at C10, and it is loaded
       into the configuration field at P11, so the read still leaves at
       O14. The east comparators take bit 3 from the C10 flop itself.
     - The path classes of read-back on both sides (``band_read`` and
       ``east_read``, no path under 50 ps after global routing, runs C2 and
       C3, and after routing, run C3), and the planted faults
       ``c28_east_rule_copy``, caught by ``+test=fragment``, and
       ``c28_east_read_late``, caught by ``+test=config``, in every whole
       sign-off (run C3).
   * - DR-35
     - A copy of the bucket register would lengthen the slice's worst path.
       The bucket is the top of the destination trie's T7 code register,
       whose input is ``pce_lp``'s worst setup path at SS (+45.3 ps, run
       R20). A copy placed 100 um east adds some 40 to 60 ps to that path,
       while the path that it would help, T7 to the seventh rule SRAM's
       address, has about 634 ps for some 200 um.
     - Medium
     - No copy of the register. The bucket and row address are repeated
       along the way to the seventh rule SRAM.
     - The address class to all seven rule SRAMs, at least 186.0 ps after
       global routing (runs C2 and C3) and 189.5 ps after routing (run
       C3), the least on the seventh, and sign-off setup at SS (+48.1 ps,
       run C3).
   * - DR-36
     - One staging register for a translator's three levels breaks key
       order. Levels 1, 2 and 3 take configuration writes at edges 1, 3
       and 5. A bottom-up copy of a subtree sends a high and low pair for
       table 6 in slots e and e+1 and a pair for table 5 in e+2 and e+3.
       Both high halves load the one register at edge e+5, and both rows
       are written at e+6 with whichever was kept, so lookups take wrong
       codes after the bank flips. A half staged for level 3 can also land
       on a later 64-bit write to level 1.
     - High
     - Each level has its own 64-bit staging register beside its SRAM,
       loaded and cleared only by writes to its own table in the stage
       where that level reads. A staged half waits for the next low-half
       write to that table (interface specification, section 9.1).
     - ``+test=staging`` of ``pce_wt``, with pairs for different levels
       and both translators in consecutive slots under lookups, and the
       planted fault ``wt_staging_shared`` (one register for a
       translator's levels), which it catches, in every whole sign-off.
   * - DR-37
     - Bit 82 is a malformed packet in the locked cases. The locked random
       case holds a read of table 5 at index 751 with only bit 82 set and
       expects no result. In ``pce_wt`` that packet is a read of a high
       quarter beyond the table and returns one, so the locked case fails.
       The locked cases also probe the other reserved bits, the undefined
       tables and the indexes beyond each table, so no encoding leaves
       every locked packet as it was.
     - High
     - Compatibility is stated for well-formed ``pce_lp`` traffic. Bit 82
       stays malformed on tables 0 and 7 to 15. The locked cases without a
       bit-82 packet on tables 1 to 6 run on ``pce_wt`` as they are, and
       the model replays the others against their locked results with
       only those packets excepted.
     - ``scripts/check_wt_cases.sh`` (the model's replay of every locked
       case, the one bit-82 read excepted, and the level's cases equal to
       their generator's output, six of them equal to the locked ones and
       six beginning with them), and the level's twelve bench runs.
   * - DR-38
     - Compares that choose a code in the entry stage lengthen the worst
       path. ``pce_lp``'s worst setup path at SS (+45.3 ps) runs from the
       level 3 entry's shift field through the tail compare into the T7
       code register. A second tail with its own shift, or a miss code
       chosen there, adds a shifter and widens the code select from three
       choices to five, one or two gate levels of some 30 ps each at SS,
       with no cycle to add.
     - Medium
     - Every compare of a row, the low half's tail and outer compares
       included, runs on the SRAM's read data in the read stage, and only
       its match bit is registered beside the entry. The entry stage only
       selects among registered codes and computes the child index.
     - The path class of the level 3 code into T7, at least +311.1 ps
       after global routing in the trial (run W2) and +257.4 ps with the
       final constraints (run W3), and sign-off setup at SS (+44.3 ps, key
       into the T1 slot, run W3).
   * - DR-39
     - The result register does not keep the last result through a
       reset. Its gate was enabled by the A13 slot's result or read valid
       alone. A packet accepted at edge E-11 is still in the A13 slot when
       the internal reset first acts at E+3, so ``res_valid`` is cleared
       while ``res_data`` takes the dropped packet's result. The interface
       specification (section 6.3) keeps the last result presented through
       a reset. The locked ``reset`` case fails after E+3 at every level,
       and so does the ``fragment`` case of ``pce_lp`` and ``pce_wt``.
     - Medium
     - The gate ``u_result_gate`` is enabled by the result or read valid
       AND NOT the internal reset, in ``rtl/pce_action.sv`` and
       ``rtl/lp/pce_action.sv``, so the register takes no edge while reset
       acts (Cootehill-PCE specification, section 4.2). The change reaches
       every level. The released builds are those of commit f90f333.
     - ``+test=reset`` at every level and ``+test=fragment`` at the levels
       with the fragment rule, on the RTL and the netlists, where the
       testbench requires ``res_data`` to hold the last result presented
       while ``res_valid`` is expected 0 (run R27, and runs R29 and R28
       on the current layouts of the 1.1 and 1.2 GHz grades).
   * - DR-40
     - Rule SRAM 6 stretches the wide M5 pitch of ``pce_c28``. The power
       grid took the band's east edge as the greatest x of the rule SRAMs
       that face west. In ``pce_c28`` that is rule SRAM 6 in the east
       macro column, so the M5 straps stayed at 10.8 um a net from x 148.45
       to 202.45 um, over the east rule column and the crossing channel.
       Run C3 measured 19.3 mV (2.75%) of VSS drop at rule SRAM 6's read
       registers, 0.4 mV above the 18.9 mV that the grid is designed for.
     - Medium
     - The band's east edge is the least x of the rule SRAMs that face
       west, the west edge of the east rule column (Cootehill-PCE
       specification, section 7.1). East of it ``pce_c28`` keeps 5.4 um a
       net. The bands of the other levels do not change.
     - The floorplan check's ``m5_strap_pitch`` item on every level, in CI
       and in ``make signoff``, which failed on the old ``pce_c28`` grid,
       and sign-off's static drop of ``pce_c28`` (run R27). The item
       passes on the current layouts of ``pce`` and ``pce_g12`` in runs
       R29 and R28.
   * - DR-41
     - The SRAM clock lead step passes any lead. ``pce_lp``, ``pce_c28``
       and ``pce_wt`` hang every SRAM clock at least 33 ps ahead of the
       register mean at FF, for the hold at the SRAM inputs without hold
       buffers, and DR-32 names the step as its cover. The step ended with
       PASS whatever the leads were. On the 1.1 GHz slice's layout of run
       R27 all 13 SRAMs were less than 33 ps ahead, 7.8 ps the least, and
       the step passed there, so a gate step that left the SRAMs of those
       three levels as short would have passed too.
     - Low
     - At the fast corner the step fails when an SRAM clock is less than
       ``OFFSETS_MIN_LEAD`` ahead of the register mean. The Makefile sets
       it to 33 ps for ``pce_lp``, ``pce_c28`` and ``pce_wt``, the levels
       whose targets claim the lead. The other levels leave the shortfall
       to hold repair, and the step only reports there.
     - The lead step at FF (``make lp-sram-clock-offsets``, ``make
       c28-sram-clock-offsets`` and ``make wt-sram-clock-offsets``), which
       failed on the 1.1 GHz slice's layout with the bound set (13 of 13
       SRAMs less than 33.0 ps ahead). In run R27 it passes on ``pce_lp``
       and finds ``pce_c28`` and ``pce_wt`` short, listed misses. Without
       the bound it only reports on ``pce`` (run R29, 6 of 13 SRAMs less
       than 33 ps ahead) and ``pce_g12`` (run R28, 12 of 13).
