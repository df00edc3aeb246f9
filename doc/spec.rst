.. ==========================================================================
.. spec.rst : specification of the classification slice
.. ==========================================================================

==============================
Cootehill-PCE specification
==============================

1 Design
========

Cootehill-PCE is the ACL packet classification slice of a 12.8 Tb/s switch
ASIC. The chip carries 16 slices, one per pipeline. Each slice takes one
128-bit key a cycle from the parser at 1.1 GHz and returns one 64-bit result
(hit, rule index, action) 14 cycles later. There is no backpressure.

A key is classified in two steps. Its source and destination addresses,
ports and protocol are first translated into prefix inclusion codewords,
which keep the inclusion of prefixes and ranges (Pao, Li and Zhou,
"Efficient packet classification using TCAMs", section 2). The destination
codeword then selects one of 64 buckets, 24 encoded rules of the bucket are
compared with the codewords in parallel, and a priority tree picks the
winner. Configuration packets on the key bus write the tables in-band, and
tables change without stopping lookups by the update and replace bits of the
same paper (section 3.2).

The slice is one hardened level, ``pce``, in ASAP7, with 21,470 standard
cells after synthesis, 27,982 after placement and routing (704 spare cells
among them), and 13 SRAM macros (run R29). A second revision, ``pce_eco``,
adds the fragment rule of section 10 as a metal-only change on the routed
``pce`` database, wired from its spare cells. Ports, packet and table
formats, ordering and reset behaviour at the ports are specified in the
Cootehill-PCE interface specification.

A faster part of the switch runs its pipelines at 1.2 GHz. For it the same
slice is closed at 833 ps as the speed grade ``pce_g12``, with its own
metal-only revision ``pce_g12_eco``, in the same outline and pins and from
the same RTL (section 12). Sections 1 to 11 describe the 1.1 GHz grade,
and hold for the 1.2 GHz grade except where section 12 says otherwise.

Line cards that need fewer rules a bucket take the derivative ``pce_c16``:
16 candidates a bucket, 11 SRAMs, a smaller outline and the fragment rule in
its RTL behind control bit 3, at 1.1 GHz (section 13). It holds sections 1
to 9 except where section 13 says otherwise, and carries no spare cells.

New tapeouts take the power-recovered slice ``pce_lp`` in place of
``pce``, with each SRAM clocked only when a lookup or an access needs it
(section 14). Line cards that need more rules a bucket take the derivative
``pce_c28``, built on ``pce_lp``: 28 candidates a bucket, 14 SRAMs and an
outline of its own, at 1.1 GHz (section 15). Tables with more prefixes a
field take the derivative ``pce_wt``, also built on ``pce_lp``: 128-bit
trie rows in 256 x 128 SRAMs, 13 SRAMs and an outline of its own, at
1.1 GHz (section 16). All three hold sections 1 to 9 except where their own
sections say otherwise.

Releases 1.1 to 5.0 keep hashes of their synthesized netlists and of their
routed netlists and DEFs, which ``make release11-unchanged`` to ``make
release50-unchanged`` compare with a build. The sources after commit
f90f333 close the result register's clock gate while reset acts (section
4.2), which changes every level, so these checks are run on a checkout of
commit f90f333 and not in CI or in ``make signoff``.

The targets of the block are given in the following table, each with the
figure that the design was planned for and the figure measured on the
routed design. The measured figures come from run R29 (the 1.1 GHz grade's
steps of ``make signoff RECORD=1`` on a clean checkout of commit 00dbdf3),
unless the row names another source.
Figures that rest on the typical-only SRAM views are marked as estimates.

================================ ================================ =================== ==================================
Target                           Limit                            Planned             Measured
================================ ================================ =================== ==================================
Core clock                       909 ps at SS, 0.63 V, 100 C,     909 ps              met, worst setup slack +47.6 ps
                                 5% OCV
Clock uncertainty                27 ps setup, 8 ps hold           as limit            applied in both modes
Hold corners                     SS and FF                        SS, TT and FF       worst hold slack +31.8 ps at SS,
                                                                                      +20.1 ps at TT, +10.2 ps at FF
Scan shift clock                 10 ns (100 MHz)                  10 ns               met, worst setup slack +4.59 ns
Throughput                       1,000 results per 1,000 cycles   one lookup a cycle  1,000 results per 1,000 cycles
Key accepted to result valid     at most 16 cycles                14 cycles           14 cycles
Rule data to winner registered   at most 3 cycles                 3 cycles            3 cycles, edges 9 to 12 of the RTL
Key input delay                  410 ps outside the block         as limit            met
Result output delay              455 ps outside the block         as limit            met
SLVT cells                       at most 28% of cells             under 28%           8.3% (own check on the final DEF)
Starting utilization             50%, outline 3:2 east-west       250 x 165 um core   49.1% (section 6.1), 236.52 x
                                                                                      157.68 um core
Die area                         38,600 to 39,400 um2             39,016 um2          39,016 um2 (240.84 x 162.00 um)
Synthesized size                 44,000 cells, which sign-off     21,648 cells        21,461 cells without buffers and
                                 allows 1.5 times                                     ties (sign-off), 21,470 in all
Signal layers                    M1 to M7, M8 and M9 power only   M2 to M7            M2 to M7, no signal wire on M8
                                                                                      or M9
Static IR drop                   3% of the supply on each rail    18.9 mV             1.58% (11.1 mV) on VSS and
                                                                                      1.43% (9.99 mV) on VDD at TT
                                                                                      (estimate)
Idle standard-cell power         15% of power at one key a cycle  under 15%           5.6% (section 9)
ECO cells added or moved         at most 400                      none, metal only    0 added, 0 moved
================================ ================================ =================== ==================================

2 Units and pipeline
====================

2.1 Units
---------

The slice contains the units in the following table, in data-flow order.
Each is one module, and the two instances of a translator share a module.

=================================== ==================== ========================================
Unit                                Module               Content
=================================== ==================== ========================================
Key former and configuration        ``pce_ingress``      key register, packet decode, control
decoder                                                  register
Address translators (2)             ``pce_trie``         three-level trie with leaf compare, one
                                                         256 x 64 SRAM a level
Port range translators (2)          ``pce_port_xlate``   24 nested ranges in flops, innermost
                                                         match gives the codeword
Protocol translator                 ``pce_proto_xlate``  8 exact-match entries in flops
Rule array                          ``pce_rule_array``   bucket address, six 64 x 256 SRAMs,
                                                         row staging for writes, rule data
                                                         registers
Rule comparators (24)               ``pce_rule_match``   five codeword compares, update and
                                                         replace masking
Priority tree                       ``pce_priority``     24-way maximum of priority, ties to the
                                                         lower candidate
Action and result                   ``pce_action``       action SRAM, result register, read data
                                                         return
=================================== ==================== ========================================

Wrappers hold the macros and special cells: ``pce_sram_256x64``
(fakeram_256x64), ``pce_sram_64x256`` (fakeram7_64x256) and
``pce_clock_gate`` (the ICG cell). The design has one clock and needs no
synchroniser. The synchronous reset tree is ``pce_reset_tree``, and each
stage's slot valids and configuration field are ``pce_slot``.

2.2 Pipeline
------------

A packet moves one stage a cycle. Edge 0 is the edge that samples
``key_valid``, and the stage named at edge n is the register or SRAM that
captures at that edge. The stages are given in the following table.

==== ====== ===============================================================
Edge Stage  Work
==== ====== ===============================================================
0    K0     key register, packet decode starts
1    T1     trie level 1 read, control bits sampled into the slot, port and
            protocol codes registered
2    T2     level 1 entry registered
3    T3     level 2 read
4    T4     level 2 entry registered
5    T5     level 3 read
6    T6     level 3 entry registered
7    T7     source and destination codes registered beside the port and
            protocol codes
8    R8     rule rows read, the bucket address captured by all rule SRAMs
9    R9     1,536 rule data bits registered
10   C10    match, priority and action index of each candidate, with the
            first tree level
11   P11    tree levels two and three
12   P12    tree levels four and five, winner registered in the band
13   A13    action SRAM read (the winner crosses the east rule column)
14   O14    result registered at the output
==== ====== ===============================================================

Latency is 14 cycles against the limit of 16, and rule data to winner is 3
cycles (edge 9 to edge 12) against the limit of 3. Each trie level takes two
cycles because the next address depends on the entry just read. The two
spare cycles are held for timing, for example a repeater stage on the bucket
address. The interface specification fixes the latency at 14 (sections 6.3
and 8), so using a spare cycle is an architecture change and is reviewed
like one.

2.3 Table access
----------------

Packets read and write each table at one stage, the stage at which lookups
read it, given in the following table. A write therefore lands on the edge at
which the next packet would read, which gives the key order of the interface
specification, section 6.4.

====== ===================================== ========= ===========
Number Table                                 Storage   Stage
====== ===================================== ========= ===========
0      Control register, bits 2:0            flops     T1, edge 1
1, 4   Trie level 1                          SRAM      T1, edge 1
2, 5   Trie level 2                          SRAM      T3, edge 3
3, 6   Trie level 3                          SRAM      T5, edge 5
7, 8   Port ranges                           flops     T1, edge 1
9      Protocol codes                        flops     T1, edge 1
10     Rules, with the staging register      SRAM      R8, edge 8
11     Actions                               SRAM      A13, edge 13
0      Control register, bit 3 (ECO only)    flop      C10, edge 10
====== ===================================== ========= ===========

Write data travels with its packet to the table's stage, and read data
travels from there to the result register, in one 64-bit configuration field
whose registers are clocked only in configuration slots. The result stage
selects the half that the packet asked for and marks the read with hit 0
and candidate code 31, which no lookup result carries, so that the action
block can tell read results from lookups (DR-17). The rule SRAMs have
no write mask, so 64-bit rule writes gather in a staging register at R8. It is
tagged with the SRAM, the bucket and a mask of the quarters received, and the
row is written when the fourth quarter of one row arrives (interface
specification, section 6.4).

2.4 Address translators
-----------------------

Each address translator walks a three-level trie with the entry formats and
walk of the interface specification, section 5.2. A node entry carries the
code of the longest prefix matched so far, a child base and a stride, and the
next address is the base plus up to 8 address bits (an 8-bit add). A node's
shift lets it index any address bits, not only the next ones, and its guard
checks up to 23 address bits that every prefix below it shares, so that a
node can skip to the bits that tell its hosts apart (DR-16). A failed guard
ends the walk with the node's code. A leaf compares a tail of up to 24
address bits and gives one of three codes: the hit code on the whole tail,
the miss code on its outer bits and the parent node's code elsewhere, so a
host and the subnet that holds it share one leaf (DR-14). The levels of one
translator are given in the following table.

===== ===================== ============================ ==================================
Level Entries               Index                        Use
===== ===================== ============================ ==================================
1     2 banks of 128        ``{bank, A[31:25]}``         one entry per /7 block and bank
2     256                   parent base plus up to 8     node pool used by both banks
                            address bits
3     256                   as level 2                   node pool used by both banks
===== ===================== ============================ ==================================

The guard compare runs in the entry stage beside the child index add (a
5-bit shift, a 23-bit compare and an OR tree), and a failed guard also keeps
the next level's SRAM disabled.

Capacity depends on how prefixes spread over the address space, because a
node of stride s owns a window of 2^s pool entries (DR-15). The reference
model builds tries from sets sized to the rule capacity, 600 prefixes a
field with half of them hosts and the DR-1 set (192.168.0.0/16,
192.168.1.0/24 and 192.168.1.10/32) among them, and keeps a prefix while its
region can still be planned. Its capacity report (``tests/cases/capacity.txt``,
written by the case generator at commit a16810f) gives the following figures.

=========== ======== ====== ========== ============ ============
Field       Offered  Fit    Hosts fit  Level 2 used Level 3 used
=========== ======== ====== ========== ============ ============
Source      600      456    177        232 of 256   239 of 256
Destination 600      455    178        232 of 256   231 of 256
=========== ======== ====== ========== ============ ============

The DR-1 set resolves at level 3 in both fields. The translators therefore
hold about 455 prefixes a field of this kind, not the 600 that the rule
capacity would allow. A hitless change needs free entries for its copied
nodes on top of this.

Clustered hosts and nested subnets, fitted alone, are given in the
following table, from the same report.

========================================== ======== ====
Set                                        Offered  Fit
========================================== ======== ====
10.1.1.0/24, 10.1.1.1 and 10.1.1.2         3        3
10.1.1.0/24 and 8 hosts                    9        9
10.1.1.0/24 and 32 hosts                   33       33
10.1.1.0/24 and 128 hosts                  129      129
10.0.0.0/8 down to two hosts (a chain)     7        5
Ten /24s of 10.0.0.0/8, 20 hosts each      210      89
========================================== ======== ====

Deep chains and many host-holding subnets under one /7 still fit only in
part. A guarded node's code serves both as the code of a failed guard and
as the default of its children, so each child whose default is the guarded
prefix needs an entry of its own. A separate miss code would lift this, but
the node entry has no bits left for it.

The wide-trie derivative ``pce_wt`` gives each row a second 64-bit half
that holds such a miss code and a leaf's second tail, and fits 599 and 600
of these sets, 7 of 7 of the chain and 210 of 210 of the clustered set
(section 16.1).

2.5 Rules and buckets
---------------------

A bucket holds ``CANDIDATES`` rules (24, section 11), four to a 256-bit
row of one rule SRAM, so the rule SRAM of candidate c is c / 4. The rule
table holds 64 x 24 = 1,536 rules. The rule format and the match are
specified in the interface specification, section 5.5. The bucket is the
top 6 bits of the 12-bit destination code, so a rule whose destination
codeword is shorter than 6 bits is stored in each bucket that it covers.

The 24 comparators compare the candidates of the bucket with the lookup's
five codes, masked by each rule's update and replace bits and the masks that
the lookup sampled at T1. The priority tree takes the largest 7-bit priority,
ties to the lower candidate, in five levels of two-way comparison. Level one
is in C10, levels two and three in P11 and levels four and five in P12. The
whole tree stays in the comparator band.

2.6 Hitless changes
-------------------

A change follows the interface specification, section 7, after the update
procedure of Pao, Li and Zhou, section 3.2. The control register is sampled
once per lookup at T1 and its bits travel with the lookup, so one control
write flips the bank and both masks together for all later lookups. The
hardware capacity stays 64 x ``CANDIDATES`` rules. A change needs the
following free room:

- In each bucket that it touches, as many spare candidates as it changes
  rules.
- In levels 2 and 3, a free entry for each node or leaf that it rewrites,
  because live entries are never written. The copies hang below the
  inactive level-1 bank.

The bounds and valid bits of port range and protocol entries are not banked,
only their codes. An entry that is written before the flip must therefore
carry, in the active bank's code field, the code that its ports or protocol
get from the current table, so that lookups before the flip are unchanged. A
new nested range needs a free entry at a lower index than the range that
encloses it, since the lowest matching index wins.

3 Memories
==========

The 13 macros are listed in the following table.

========= =================== ============== ================================ ===========
Instances Macro               Size (um)      Role                             Stage
========= =================== ============== ================================ ===========
3         fakeram_256x64      16.72 x 42.0   source trie levels 1 to 3        T1, T3, T5
3         fakeram_256x64      16.72 x 42.0   destination trie levels 1 to 3   T1, T3, T5
6         fakeram7_64x256     33.25 x 46.8   rule rows, four candidates each  R8
1         fakeram_256x64      16.72 x 42.0   action entries                   A13
========= =================== ============== ================================ ===========

All are single-port macros with a typical view only. Their timing therefore
carries a 10% derate, and the figures in this document that depend on it
are estimates. From the views, clock to output is 218 ps (240 ps derated),
and setup and hold at the inputs are 50 ps (55 ps derated). The 13 macros
have 2,102 data, address and control inputs, 74 on each 256 x 64 macro and
264 on each 64 x 256 macro.

All signal pins of both macros lie on one vertical edge on M4, west in R0.
Macros are placed R0 (pins west) or MY (pins east) and never rotated, so that
the M4 pins keep their preferred direction. Each macro obstructs M1 to M4,
so signals cross a macro on M5 to M7. Each SRAM's chip enable is asserted
only when its stage holds a lookup or a configuration access to it, so an
idle SRAM is not read.

4 Clocks, modes, reset and clock gating
=======================================

4.1 Clock and modes
-------------------

The slice has one clock, ``clk``, and no asynchronous clock. The SDC names
it ``clk`` in both modes, which are given in the following table.

========== ====== ========== ================================= ==============
Mode       Name   Period     ``scan_en``                       SDC
========== ====== ========== ================================= ==============
Functional func   909 ps     0 by case analysis                one per mode
Scan shift shift  10 ns      free, with an input delay         one per mode
========== ====== ========== ================================= ==============

In shift mode ``scan_en`` is left free. The clock gates then pass the clock
in the timer, so the scan hops, the functional paths and ``scan_en`` itself
are timed at 10 ns and the flow repairs hold on the scan hops. The SDC of the
layout flow leaves ``scan_en`` free as well. Uncertainty is 27 ps for setup
and 8 ps for hold in both modes, with 5% derates on cells and nets and 10% on
the SRAMs. Setup is closed at SS (0.63 V, 100 C), hold at SS, TT and
FF.

4.2 Clock gating
----------------

Register groups that do not need the clock in every cycle sit behind an
integrated clock gate (``pce_clock_gate``) whose test enable is
``scan_en``. A stage's enable is the slot valid of the stage before it,
taken from that stage's register. The groups, their gates and enables are
given in the following table. The flop counts by group are estimates. The
synthesized netlist of run R29 holds 6,896 flops in all.

=============================== ====== ================================== =====================================
Register group                  Flops  Gate                               Enable
=============================== ====== ================================== =====================================
Slot valids K0 to O14, reset    35     none                               clocked on every edge
tree
Key register                    128    key gate, beside the key pins      ``key_valid`` from the port
Control register                3      control gate                       control write in the T1 slot, or
                                                                          reset
Port range tables               2,256  one gate per entry                 write of that entry
Protocol table                  136    one gate per entry                 write of that entry
Trie registers T2 to T7         850    one per level and translator       previous stage's lookup valid
Codes carried T1 to R9          250    one per stage                      previous stage's lookup valid
Configuration field T1 to A13   1,050  one per stage                      previous stage's configuration valid
Rule staging register           269    tag gate, one gate per quarter     rule write in the R8 slot, tag gate
                                                                          also reset
Rule data registers (R9)        1,536  one per rule SRAM                  lookup or read of that SRAM in R8
C10 leaf, first tree level      300    C10 gate in the band               R9 slot valid, or reset
P11 and P12 tree registers      80     one per stage                      previous stage's lookup valid
A13 slot and result register    80     one per stage                      previous stage's slot valid, for the
                                                                          result register only out of reset
=============================== ====== ================================== =====================================

The slot valid chain is clocked on every edge, outside the gates. Behind a
gate enabled by the previous valid, a valid would keep its 1 through a bubble
and the stage would repeat its packet (design review, DR-11). With no keys,
the valid chain and the reset tree are the only registers that receive the
clock.

The internal reset is ORed into the enable of each gate whose registers
reset must clear: the control register, the staging register's tag and mask,
and the C10 leaf, which the ECO's flop joins. A synchronous reset acts only
on an edge that reaches the register, and without the OR these registers
would keep their power-up values through reset (DR-7).

The result register's gate takes reset the other way. Its enable is the
A13 slot's result or read valid AND NOT the internal reset, so that
``res_data`` keeps the last result presented through a reset (interface
specification, section 6.3), while ``res_valid``, which is clocked on
every edge, is cleared. A packet accepted at edge E-11 (section 4.3) is
still in the A13 slot when reset first acts at E+3, and without the term
its dropped result would be loaded (DR-39).

The key register's gate takes ``key_valid`` straight from the port. It is
placed beside the key pins on a short branch of the tree, and its budget is
given in section 8.2. In the routed design of run R29 it lies 7.4 um from
the nearest key pin, and no gate lies more than 34.6 um from its registers
(the gate of the staging register's first quarter).

4.3 Reset
---------

``rst_n`` is synchronous and active low. It is registered once at the pin
and distributed through two more register levels, so each leaf of the reset
tree is three registers deep. Let edge E be the first edge that samples
``rst_n`` low and n the number of edges that sample it low. The internal
reset then acts at edges E+3 to E+n+2. All leaves must have the same depth,
because the edges of the interface specification, section 8, rest on it.

Reset clears the slot valids, the control register and the staging register,
and in the ECO revision the fragment-rule flop. It does not clear SRAM
contents or table flops, which software rewrites after a reset, and it
leaves the result register as it was (section 4.2).

A packet is accepted at edge e only if ``key_valid`` and ``rst_n`` are high
at e and ``rst_n`` was high at edges e-1 to e-3. The key register's valid is
therefore ``key_valid`` AND ``rst_n`` AND one register of each level of the
reset tree. With ``key_valid`` AND ``rst_n`` alone, a reset of one or two
edges would admit a packet at E+n, which the internal reset then drops
after its T1 writes have landed (DR-12). The resulting edges at the ports are
given in the interface specification, section 8.

5 Scan
======

Full scan uses ASAP7's SDFH flops, which have an inverting output, on 8
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. No flop has an
asynchronous reset. The flops are swapped for their scan twins after the
floorplan, and the chains are stitched by location after the first global
placement. Each chain takes one of eight strips of the core, west to east,
with an equal share of the flops, and runs north and back south so that both
its ends lie near the south edge.

The 6,896 flops of the design and the two spare flops of section 10.1 form
six chains of 862 and two of 863 (run R29), and one load takes 863 shift
cycles, 8.63 us at the 10 ns shift clock. ``scan_en`` drives the test
enable of all clock gates and gets a buffer tree. The revision's new bit is
one of the spare flops, so its chains are those of the base.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle, 3:2 east-west, sized for 50% starting
utilization. Starting utilization is the area of the standard cells of the
synthesized netlist, with its flops counted as their scan twins, plus the
area of the 13 SRAMs, over the core area, at the floorplan. Taps, fill,
the clock tree and repair buffers are not counted. This is the only
utilization figure that the documents give. The floorplan script sizes the
outline from it. The floorplan check of CI measures the placed design
instead, taps and repair buffers included, and accepts 48 to 53% of the
core; that share is a bound of the check, not the starting utilization. At this cell area the tallest macro column, not the
utilization, sets the height, so the core is as tall as that column and 1.5
times as wide. The derivation is given in the following table, with figures
from the flow's floorplan report of the build of run R14.

========================= ====================== =============================================
Item                      Figure                 Basis
========================= ====================== =============================================
Macro area                14,252 um2             7 x 16.72 x 42.0 + 6 x 33.25 x 46.8
Standard-cell area        4,064 um2              synthesized netlist with scan flops
Core at 50%               36,632 um2,            (14,252 + 4,064) / 0.50 at 3:2
                          234.4 x 156.3 um
Tallest macro column      157.68 um              three rule SRAMs of 46.8 um, with two 2.16 um
                                                 halos below, between and above them
Core                      236.52 x 157.68 um     the tallest column, and 1.5 times its height
Die                       240.84 x 162.00 um,    core and a 2.16 um margin on each side,
                          39,016 um2             within the specification's 38,600 to 39,400
Starting utilization      49.1%                  (14,252 + 4,064) / (236.52 x 157.68)
========================= ====================== =============================================

6.2 Columns
-----------

Data enters on the west and leaves on the east, and the macro columns follow
it. The regions, west to east, are given in the following table, with x
measured from the die's left edge (the core starts at 2.16 um). The
floorplan script sets the channel widths from the cell area of each region
in the synthesized netlist, with at least 12.64 um each, and then snaps each
macro column to the 0.432 um site grid. The widths of the table are those of
the placed macros, which differ from the script's widths by up to 0.3 um.

========================== ============ ================= =================================================
Region                     Width (um)   x (um)            Content
========================== ============ ================= =================================================
Ingress channel            38.45        2.16 to 40.61     key and configuration pins, key register and its
                                                          gate, decoder, control register, port and
                                                          protocol translators, source trie logic
Source trie column         16.72        40.61 to 57.33    three 256 x 64 SRAMs, R0, pins facing the
                                                          source trie logic
Halos between trie columns 4.45         57.33 to 61.78    halos only
Destination trie column    16.72        61.78 to 78.50    three 256 x 64 SRAMs, MY, pins east
Destination channel        16.98        78.50 to 95.47    destination trie logic, codes, bucket address
West rule column           33.25        95.47 to 128.72   rule SRAMs 0 to 2 (candidates 0 to 11), MY, pins
                                                          facing the band
Comparator band            33.71        128.72 to 162.43  staging register, rule data registers, 24
                                                          comparators in candidate order beside their SRAM
                                                          quarters, priority tree to P12
East rule column           33.25        162.43 to 195.68  rule SRAMs 3 to 5 (candidates 12 to 23), R0, pins
                                                          facing the band
Crossing channel           12.97        195.68 to 208.66  repeaters of the winner, action SRAM inputs
Action SRAM                16.72        208.66 to 225.38  one 256 x 64 SRAM, R0, centred vertically
Egress channel             13.30        225.38 to 238.68  result register, result pins
========================== ============ ================= =================================================

The macros of a column are stacked with equal gaps below, between and above
them. In the trie columns 126.0 um of SRAM leave gaps of about 7.9 um, with
the SRAM bottoms at y = 10.08, 60.00 and 109.92 um. The rule columns are
exactly full, with gaps of 4.32 um (two halos) and bottoms at y = 6.48,
57.60 and 108.72 um. The action SRAM's bottom is at y = 60.00 um.

The two rule columns face one band, so the 1,536 read bits, the 256-bit
write bus to the six rule SRAMs and the bucket address meet in one region
between two pin edges of 140.4 um. The band and the gaps between stacked
SRAMs are where routing congests first.

6.3 Halos, blockages and density
--------------------------------

Each macro has a 2.16 um halo on all sides, on the row and track grid. The
gaps between stacked SRAMs carry soft placement blockages, so that cells go
there only when the placer must put them there. The band's cell density is
capped at 50% in global placement, below the placer's target density of
62%, so that the placer cannot pack cells against the SRAM pin edges. The
legalizer treats a blockage with a density cap as closed, so the cap is
removed once global placement is done. In run R29 the band's regions hold
1,470 um2 of cells at floorplan in 5,383 um2 (27%), which leaves room for
hold buffers on the SRAM inputs and for the spare clusters of section 10.1
(68 um2 with their ties) beside the comparators.

6.4 Pins
--------

The pins are placed as given in the following table.

================================== ====== ===== ===============================================
Ports                              Edge   Layer Placement
================================== ====== ===== ===============================================
``key_valid``, ``key_data[127:0]`` west   M4    in bit order over the middle 80% of the edge,
                                                within 20 um of the key register
``res_valid``, ``res_data[63:0]``  east   M4    in bit order over the middle 80% of the edge
``clk``, ``rst_n``                 south  M5    at the centre of the edge
``scan_en``, ``scan_in[7:0]``,     south  M5    near the ends of their chains
``scan_out[7:0]``
================================== ====== ===== ===============================================

7 Power grid
============

7.1 Layers
----------

The grid uses the layers given in the following table. Signals route on M2
to M7, with M1 inside the cells, and M8 and M9 carry power only.

===== ========== ===================== =========== =====================
Layer Direction  Use                   Width (um)  Pitch per net (um)
===== ========== ===================== =========== =====================
M1    horizontal rails along the rows  0.018       0.54
M2    horizontal rails along the rows  0.018       0.54
M5    vertical   straps, SRAM supply   0.12        5.4, 10.8 over the
                 pins                                band
M6    horizontal straps                0.288       5.4
M7    vertical   straps                0.544       10.8
M8    horizontal mesh                  1.7         5.4
M9    vertical   mesh, feed points     1.7         5.4
===== ========== ===================== =========== =====================

Over each macro the M5 straps connect to its M4 supply bars. Over the band
the M5 straps are placed at twice the pitch to free tracks for the rule
SRAMs' buses, which the band's low current allows. The band is taken from
the placed rule SRAMs. It begins at the east edge of those that face east
(the west rule column) and ends at the least x of those that face west,
which is the west edge of the east rule column. A rule SRAM that stands
beyond the east rule column, as rule SRAM 6 of ``pce_c28`` does (section
15.2), therefore does not widen it. The grid steps out from the core's
west edge, so the wide pitch can begin up to one 5.4 um step west of the
band.

The M8 and M9 mesh carries the current sideways from bumps 40 um apart, and
most of the drop lies there. With 1.6 um straps at 10.8 um the VSS drop over
the workload window was 3.27% (run R5). The straps were therefore widened to
1.7 um, the widest that keeps the 1 um spacing of wide metal, and set at
5.4 um for each net. M8 and M9 carry no signals, so this costs no routing.

7.2 Feed points
---------------

The block is fed from the chip's bumps directly above it, at points on its
M9 straps, and not over the strap ends. This specification takes the
chip's bump grid to be 40 um for each rail, square, with pads of 16 um. VDD
bumps lie at (20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j)
um from the lower left corner of the core. The core of 236.52 x 157.68 um
holds 24 VDD bumps (six columns of four) and 15 VSS bumps (five columns of
three). The M9 straps of each net lie 5.4 um apart, so each pad covers at
least two straps of its net. Sign-off is given one source for each pad, on
the strap of its net nearest the pad's centre, which is 24 VDD and 15 VSS
feed points.

7.3 Drop budget
---------------

The static drop must stay within 3% of the supply on each rail. The grid is
designed for 18.9 mV, which is 3% of the 0.63 V supply at SS. Sign-off
measures static drop at the typical corner by default, where 3% of 0.70 V is
21.0 mV, so the design figure is the stricter one. The loads are given in
the following table, as planned and as measured at TT over the workload
window by run R29. The planned SRAM figures are
the estimates of the requirements. The measured SRAM figure is the macros'
Liberty power plus those estimates, and it is an estimate as well.

============================== ======================= =======================
Load                           Planned                 Measured
============================== ======================= =======================
13 SRAMs                       28.5 mW                 69.4 mW (estimate)
Standard cells                 15.0 mW (allowance)     16.2 mW
Total                          43.5 mW                 85.6 mW (estimate)
Total current                  69.0 mA at 0.63 V       122 mA at 0.70 V
                                                       (estimate)
============================== ======================= =======================

The 18.9 mV is allotted as 6 mV to the M8 and M9 mesh and its vias, 6 mV to
M7 down to M5, and 6.9 mV to the rails and the SRAM supply connections. Any
drop above the M9 feed points, in the bumps and the chip's redistribution,
is outside this budget.

The drop measured in run R29 is given in the following table. It is an
estimate, because it rests on the SRAM power above. The worst point of VDD
lies at the clock tree's root buffer in the destination channel, and that
of VSS at a read register of rule SRAM 2, at the south end of the band's
west edge (die coordinates). VSS has 15 feed points against 24 for VDD, so
each VSS point carries about 8.2 mA on average against 5.1 mA, and the VSS
drop is the larger.

==== ============= =========== ==================== ======================
Rail Drop          Share       Limit at TT          Worst point (um)
==== ============= =========== ==================== ======================
VDD  9.99 mV       1.43%       21.0 mV (3%)         92.6, 86.7
VSS  11.1 mV       1.58%       21.0 mV (3%)         132.2, 5.9
==== ============= =========== ==================== ======================

8 Sizes and margins
===================

8.1 Cells and area
------------------

The plan estimated about 7,000 flops and 48,000 cells. Trial synthesis
of every accepted ``CANDIDATES`` value (run R9, section 11) came out far
below that estimate, so the planned size became the measured one of that
run, 21,648 cells after synthesis. The specification's limits cap
synthesized size at 44,000 cells. The sizes of the routed base are given
in the following table, from run R29 and, for the buffers, from the flow's
final report of the same build. Section 6.1 derives the outline from the
synthesized netlist.

============================== ============ =========================================
Item                           Figure       Note
============================== ============ =========================================
Cells after synthesis          21,470       scan flops swapped in after the floorplan
Flops                          6,896        all SDFH scan flops, spares aside
Spare cells                    704          and 100 tie cells, 67.6 um2 (section 10.1)
Cells placed and routed        27,982       without taps and fill, with the clock
                                            tree, 4,180 buffers and the spares
Standard-cell area, routed     4,640 um2    without taps and fill, spares included
Wire length                    374,719 um   signal and clock wires on M2 to M7
============================== ============ =========================================

8.2 Stage budgets
-----------------

Each stage has 909 ps, less 27 ps of setup uncertainty, the capture setup and
the 5% derates. The budgets assume LVT scan flops at SS (SDFHx1, clock to
output about 75 ps, setup about 22 ps), an ICG enable setup of about 45 ps,
and about 6 ps of derate on the part of the clock tree that launch and
capture do not share. Each budget is the cell and wire delay, before derate,
that fits between launch and capture. The budgets take the SRAM clocks as
50 ps early, and section 8.3 gives the offsets measured. The budgets are
given in the following table. Rows that involve an SRAM rest on its
typical-only view and are estimates.

================================ =========== ============================================== ==========================================
Path                             Budget (ps) Derivation                                     Use
================================ =========== ============================================== ==========================================
Register to register             738         (909 - 27 - 22 - 6) / 1.05 - 75                any stage
Register to SRAM input           659         (909 - 27 - 55 - 50 - 6) / 1.05 - 75           next trie address (8-bit add), bucket
                                                                                            address, action address
SRAM output to register          632         (909 + 50 - 27 - 22 - 6 - 240) / 1.05          trie entry, rule data, action entry
Rule data to C10                 688         register to register, less the ECO's 50 ps     five field compares and the first tree
                                                                                            level
P11 and P12                      738         register to register                           two tree levels of about 300 ps each in
                                                                                            LVT at SS
P12 to action SRAM (A13)         659         register to SRAM input                         about 130 um over the east rule column,
                                                                                            over 400 ps to spare
Key pin to key register          423         (909 - 410 - 27 - 22 - 6) / 1.05               input buffer and wire, register within
                                                                                            20 um of the pins
``key_valid`` to key gate        372         (909 - 410 - 27 - 45 - 30 - 6) / 1.05,         gate's enable
                                             gate clock 30 ps ahead of the mean
Result register to result pins   326         (909 - 455 - 27 - 6) / 1.05 - 75               output buffer and wire
================================ =========== ============================================== ==========================================

Port delays count from the mean clock arrival at the registers, so the key
register, the key gate and the result register must receive the clock within
30 ps of that mean. In run R29 the 208 registers on port paths receive it
within 23.5 ps of the mean at SS, and all registers within 31.6 ps.

The worst slacks that run R29 measured on the routed base are given in the
following table. The worst setup path at SS runs inside the source trie,
from a field register of level 2 (``u_source_trie.g_level[1].fields[28]``)
to an address input of the level 3 SRAM. ``pce_eco`` has the same worst
setup path, and the other figures of its table differ by 0.2 ps at most.
The worst hold path at FF is a scan hop from the rule staging register
into the T7 slot's configuration field. Paths that touch an SRAM are
estimates.

===== ====== ================== ================
Mode  Corner Worst setup slack  Worst hold slack
===== ====== ================== ================
func  SS     +47.6 ps           +31.8 ps
func  TT     +221.5 ps          +20.1 ps
func  FF     +272.0 ps          +10.2 ps
shift SS     +4.59 ns           +31.8 ps
shift TT     +4.70 ns           +20.1 ps
shift FF     +4.75 ns           +10.2 ps
===== ====== ================== ================

8.3 SRAM clocks and hold
------------------------

Each of the 2,102 SRAM inputs needs 55 ps of hold (50 ps from the view, with
the 10% derate) and 8 ps of uncertainty after the SRAM's clock edge, at all
corners. FF binds, where the earliest data from a register arrives about
30 ps after its clock (32 ps for SDFHx1, less 5%). With the SRAM clocks at
the register arrival each input would be about 33 ps short. That is three
hold buffers of about 12 ps each, some 6,300 cells or a quarter of the
placed design.

The SRAM clock pins are therefore placed on the register tree early. The
offset must be at least 33 ps for this hold and at most about 178 ps for
hold at the registers after the SRAMs (196 ps of early clock to output,
less 8 ps and the flop's hold). Its size is taken from the register-to-SRAM
budgets and given to the SRAM-to-register budgets of section 8.2, which
assume 50 ps.

The SRAMs are left off the tree while it is built, and each clock pin is
then hung on the branch that comes nearest an aim of 45 ps early at the fast
corner. ``make sram-clock-offsets`` measures the offsets after routing, in
one session for each corner. Its figures on the routed base of run R29 are
given in the following table, against a mean register clock of 234.2 ps at
the slow corner and 139.3 ps at the fast one. They span 40.0 to 78.1 ps at
the slow corner (56.7 ps on average) and 22.0 to 51.6 ps at the fast corner
(34.7 ps on average). These figures rest on the typical-only SRAM views and
are estimates.

=========================== ================= =================
SRAM                        Early, slow (ps)  Early, fast (ps)
=========================== ================= =================
Source trie level 1         59.2              33.2
Source trie level 2         66.4              39.5
Source trie level 3         78.1              51.6
Destination trie level 1    57.3              31.5
Destination trie level 2    63.8              37.2
Destination trie level 3    74.2              47.8
Rule SRAM 0                 40.0              22.0
Rule SRAM 1                 47.4              29.3
Rule SRAM 2                 60.3              41.5
Rule SRAM 3                 40.9              22.7
Rule SRAM 4                 45.6              27.4
Rule SRAM 5                 60.7              41.8
Action                      43.6              25.4
=========================== ================= =================

Six SRAMs come out less than 33 ps early at the fast corner, rule SRAM 0
the furthest at 22.0 ps, because the branches within reach of the aim were
few in this build. The flow's hold repair makes up the rest at their
inputs, sign-off's hold check passes at every corner, and every SRAM stays
far below the 178 ps limit. The step therefore only reports the offsets of
``pce``, ``pce_g12``, ``pce_c16`` and the two revisions. It fails at the
fast corner on an SRAM less than 33 ps early only in ``pce_lp``,
``pce_c28`` and ``pce_wt``, whose clock gate steps place every SRAM for
this hold (section 14.3). In ``pce_c28`` and ``pce_wt`` some SRAMs on the
spine miss it, and they are listed misses (sections 15.5 and 16.6).

8.4 ECO reserve
---------------

A metal-only change can't add, move or resize a cell, so the base keeps the
slack that the change spends, and the reserve is measured through the
assigned spares. The 1.1 base was frozen once a trial metal-only revision
on it had at least 0 ps of setup at SS through the match nets and at least
0 ps of hold at FF. In trial E8, on the base that was released in 1.1, the
worst path through a match net had +74.8 ps at SS in the base and +41.2 ps
through the spare gate pair in the revision, and the revision's hold at FF
was +9.2 ps. The figures come from ``make match-slack`` and ``make
eco-match-slack``, which time each revision's routed database and
parasitics at SS alone with the functional constraints, and fail under
50 ps and 0 ps.

Routing and hold repair take no account of the reserve. Before the final
step writes the routed base, ``flow/match_reserve.tcl`` therefore swaps
the logic cells on paths through the match nets that keep less than 55 ps
at SS to their SLVT twins. A twin has the same footprint and pins, so no
cell moves and no wire changes. Flops, clock gates, spares and hold
buffers keep their threshold. The step fails below 50 ps or on a hold
miss, and it leaves the revision's final step alone. In run R27 the routed
base kept 47.3 ps before the swaps and 55.3 ps after 52 of them. In run
R29 it keeps 73.7 ps, so no cell is swapped, and ``make match-slack``
measures 73.7 ps (at least 50). The revision keeps 46.4 ps through the
spare gate pairs (at least 0), and its worst setup path in sign-off has
+47.6 ps and its worst hold path at FF +10.2 ps. Hold in the change would
be mended by routing or spare buffers only, and none was needed.

8.5 Threshold voltages
----------------------

SLVT cells are at most 28% of all cells, and LVT is free. SLVT cells are
8.3% of the routed base's 27,982 cells (run R29), the 99 SLVT spares
included. The match-net reserve step swapped no cell in that run (section
8.4). The
clock buffers and clock gates are LVT. Most flops were mapped to RVT scan
flops (SDFHx1), and those on the worst setup path are RVT, so the LVT clock
to output of the budgets in section 8.2 is optimistic. The measured slacks
of section 8.2 include the slower flops.

9 Power
=======

Standard-cell power with the clock running and no keys must be at most 15%
of that at one key a cycle. Both figures come from testbench activity on the
final netlist with extracted parasitics. The workload run sends one lookup a
cycle, and the idle run keeps ``key_valid`` low with reset released. Power
counts over the workload window, the stretch of one lookup a cycle after the
table load (2,855 to 5,765 ns of the workload run).

The power measured at TT over the window of each run is given in the
following table. Both come from run R29 (section 1), over each run's
window: 2,855 to 5,765 ns of the
workload run and 663 to 2,560 ns of the idle run. The SRAM figures are the
macros' Liberty power plus the estimates of the requirements (3.0 mW a rule
SRAM and 1.5 mW for each other SRAM), so they and the totals are estimates.

=============================== ================== ==================
Part                            One key a cycle    No keys
                                (mW)               (mW)
=============================== ================== ==================
Clock network                   2.81               0.82
Registers                       7.63               0.05
Logic between registers         5.74               0.04
Standard cells                  16.17              0.91
SRAMs (estimate)                69.43              68.65
Total (estimate)                85.60              69.56
=============================== ================== ==================

With no keys the standard cells draw 5.6% of their power at one key a
cycle, against the limit of 15%. The clock network draws nearly all of it.
Leakage is about 1.7 mW in both runs, SRAMs included, and the spare cells
add leakage only. ``pce_eco`` draws 16.30 mW in its standard cells at one
key a cycle and 0.91 mW with none (5.6%).

The clock gating of section 4.2 is what meets the target. The parts that
toggle in each case are given in the following table.

====================================================== ================== ==================
Part                                                   One key a cycle    No keys
====================================================== ================== ==================
Clock trunk from ``clk`` to the gates                  toggles            toggles
Clock gates, at their clock pins                       toggle             toggle
Gated branches and about 3,200 stage registers         toggle             stopped
Table flops, configuration field and staging           stopped            stopped
(about 3,700)
Slot valids and reset tree (about 35)                  toggle             clocked, constant
Logic between registers                                toggles            still
Leakage                                                present            present
====================================================== ================== ==================

With no keys, only the trunk, the gates' clock pins, about 35 ungated
registers and the leakage draw power. The gates are placed at the first
branches of the tree, so that the trunk is a small part of the clock network.
The key register's gate sits beside the key pins on a short branch. Leakage
at the typical corner, where sign-off measures power by default, is about a
tenth of that at SS (about 2 nW for an LVT scan flop against about 20 nW) and
grows with the SLVT share. The SRAMs are macros and
fall outside the standard-cell figure, and their chip enables stay low with
no keys.

10 Fragment rule revision
=========================

Non-first IP fragments carry no port numbers, and one customer requires
that they never match a rule with non-wildcard port fields. The base
revision goes without this rule until the customer approves its semantics,
and both revisions are delivered. The change is a functional ECO on the
routed base database, delivered as ``pce_eco``.

A new control bit, ``frag_rule`` (control register bit 3, interface
specification section 5.1), enables the rule. With it set, a candidate whose
source or destination port field is not the bare marker (``1000_0000``) does
not match a lookup whose fragment flag is set. The fragment flag already
travels to C10 for the result.

The bit is a one-flop table at C10, where it is used. A control write's slot
writes it from the configuration field as the slot passes C10, and a control
read's slot reads it back there into the same field, so lookups keep key
order with one flop. A copy sampled at T1 would need nine
more flops to reach C10, and reading the control register live at C10 would
change lookups that are ahead of the write (DR-6). One gate a candidate goes
between its comparator's match and the first tree level, enabled by a
decode of the rule's port fields. The flop sits on the C10 clock leaf and in
a scan chain.

The base reserves bit 3, which reads as zero, and holds what the change
needs to be written and clocked, because none of it can be added once the
base is frozen. Every slot carries the whole configuration field (write
flag, table number, index and data) from T1 to A13, so that a control write
can be told apart at R9. The C10 leaf's gate opens for every lookup and
configuration slot at R9 and during reset. Each candidate's match is kept as
a named net, where the change's gate goes. The check ``make
eco-provisions`` holds the placed and the final netlists to these three
points, evaluating the gate enable over its whole input cone (DR-18).

Release 1.1 makes the change in metal only. The base carries spare cells
for it (section 10.1), and ``pce_eco`` wires them in on the routed base
without adding, moving or resizing a cell (section 10.2). Release 1.0 added
209 cells instead, and is rebuilt from commit 2d379ae.

10.1 Spare cells
----------------

The spares serve the fragment rule alone, so their set is derived from that
change. ``make spare-set`` takes the new logic from the revision's
synthesized netlist (``eco/cones.py``), writes it as one module
(``eco/logic.py``) and maps it onto the spare types alone: two-input NAND
and NOR, inverter, buffer, AOI21, OAI21, AOI22, OAI22, XOR and XNOR, all x1
RVT but the buffer (BUFx4). Two parts are left out of the mapping because a
late signal passes them. Each match net meets its enable in a NAND2x2 and
INVx2 pair in SLVT, and the read-back register's old data input passes two
NAND2x2 in SLVT. The new bit is a spare SDFHx1. Nets with more than six
loads are split by place behind buffers, which a root buffer beside the
driver feeds.

The set holds half again of each type that the mapping uses, in each
cluster, and is written to ``flow/spare_set.txt``. The clusters are given
in the following table, with the cells that the mapped change uses in one
cluster and the spares. Decode and match clusters repeat for each of the 24
candidates.

========= ========================= ========== ====== ============================
Cluster   Type                      Used       Spares Place
========= ========================= ========== ====== ============================
decode    NAND2x1 (RVT)             9          14     the candidate's port-field
decode    NOR2x1 (RVT)              3          5      registers, 14 bits
decode    INVx1 (RVT)               1          2
decode    OAI21x1 (RVT)             1          2
decode    BUFx4 (RVT)               4 in all   1
match     NAND2x2 (SLVT)            1          2      the match net's loads
match     INVx2 (SLVT)              1          2
C10       NAND2x1 (RVT)             5          8      the configuration field
C10       NOR2x1 (RVT)              6          9      register
                                                      ``u_slot_c10.config_out[3]``
C10       INVx1 (RVT)               4          6
C10       OAI21x1 (RVT)             1          2
C10       BUFx4 (RVT)               1          2
C10       NAND2x2 (SLVT), select    2          3
C10       SDFHx1 (RVT), flop        1          2
========= ========================= ========== ====== ============================

That is 704 spares for a mapped change of 408 cells, and 100 TIELOx1 cells,
one for up to 16 spare inputs of a cluster. Gate inputs are tied low,
outputs are left open, and every spare gate and tie is kept from the flow's
repair by dont_touch. Every spare's instance name begins with ``spare_``
and names its cluster and type. There is no general pool, so a change
elsewhere remains a base-layer change.

The spares are created in the hook after the first global placement, ahead
of scan stitching (``flow/spares.tcl``), because before placement the
comparators have no place. The timing-driven placement that follows starts
from the centre, so each cluster is taken to its anchor again before
legalization (``flow/spares_follow.tcl``). A match cluster stands at the
mean place of its match net's loads. A decode cluster stands at its
candidate's 14 port-field registers, which ``flow/spare_set.txt`` names,
and not at the match net's loads, which lie up to 100 um away. The decode
reads those registers, whose outputs also start the comparator paths, and
in a trial with the decode at the loads (run E5) their longer wires took
the worst path through the match nets to -130.1 ps. The two spare flops are
sinks of the C10 gate's output net, so that clock tree synthesis builds
them into the C10 leaf, and scan stitching puts them into the chains with
the other flops (DR-20).

The placement report gives the spares on a line of their own, by region
and type. The synthesized size and the starting utilization (section 6.1)
count the synthesized netlist as before, without them (DR-22).

10.2 Metal-only change
----------------------

The macros, pins, pin order, outline, clock tree, the placement of every
base cell, fill included, and the power layers V7 to M9 are frozen. ``make
eco`` builds the change in four steps:

1. Every patch in ``eco/`` is applied to a copy of the sources. The RTL
   patch adds the flop, its read-back and one gate a candidate, and the
   case patch adds a generator that writes every base case under the new
   semantics and a ``fragment`` case.
2. The patched copy is synthesized with the base's settings. This netlist
   is the reference of the revision's equivalence check.
3. The new logic is taken from that netlist and mapped onto the spare
   types as for the spare set. ``eco/assign.py`` puts each match gate pair
   and the read-back select beside its late input, draws every other cell
   to the middle of the pins on its nets, and gives it the nearest free
   spare of its cell. The cells of the scarcest types take their spares
   first, and the rest of the logic is drawn towards those places before
   it takes its own (``--settle``). A base net whose new loads lie more
   than 50 um from its driver reaches them through a spare buffer beside
   the driver (``--tap-length 50``). A net of the new logic whose loads
   lie more than 40 um from the spare that drives it takes a spare buffer
   beside that spare (``--net-length 40``), because a spare gate of the
   smallest size can't drive that wire within the slew limit. The three
   options stand in ``flow/eco_settings.mk`` with their reasons.
   ``eco/spare_eco.tcl`` takes the assigned spares off their ties, wires
   them in, moves each match net's loads to its gate pair, and routes only
   the touched nets again on M2 to M7. The new bit is the spare flop
   ``spare_c10_flop_0``, already on the C10 leaf and in chain 7, so the
   chains do not change.
4. The flow's final step writes the GDS, netlist and parasitics, and the
   hand-off views follow.

In run R29 the revision wires in 417 spares and routes 883 nets again.
Among the spares are 14 BUFx4. Five drive wide nets, three tap long
inputs (the new flop's output and the R9 slot's registers
``u_slot_r9.config_out[79]`` and ``u_slot_r9.lookup_out[44]``), and six
drive long nets of the new logic. The revision's sign-off configuration
(``signoff/pce_eco.toml``) includes the same limits, freezes the items
above against the base's final DEF, including ``base_layers`` and
``placement``, and holds the cells added and moved to the goal of at most
400. Both are zero in run R29.

11 Sizing parameter
===================

``CANDIDATES`` in the package sets the rules per bucket in steps of four,
one rule SRAM a step. It is 24. It was first set from a trial synthesis of
16, 20 and 24 (run R1), and every accepted value, 28 included, was
synthesized again at RTL freeze (run R9). The plan's estimate of 48,000
cells was far above every value, so the planned size is now the measured
one of 24, 21,648 synthesized cells (section 8.1).

The candidates are given in the following table, with the cell counts of
run R9 (standard cells without SRAMs). The tallest column holds the macros
of one column with two halos below, between and above them (section 6.1).

========== ====== ===== ====== ============ =========== ====== ================ ======
Candidates Rules  Rule  SRAMs  Rule columns Macro area  Cells  Tallest column   Fits
                  SRAMs        (um)         (um2)              (um)
========== ====== ===== ====== ============ =========== ====== ================ ======
16         1,024  4     11     93.6, 93.6   11,140      19,312 143.28 (trie)    yes
20         1,280  5     12     140.4, 93.6  12,696      20,524 157.68 (rule)    yes
24         1,536  6     13     140.4, 140.4 14,252      21,648 157.68 (rule)    yes
28         1,792  7     14     187.2, 140.4 15,808      22,556 208.80 (rule)    no
========== ====== ===== ====== ============ =========== ====== ================ ======

24 is kept because it is the only value that gives the 13 SRAMs of the
requirements, and because 28 does not fit the outline (DR-9). With 28
candidates the west rule column holds four SRAMs, 187.2 um tall without
halos. A 3:2 core at 50% utilization would be about 163 um tall, so the core
would have to grow to 313.2 x 208.8 um at about 31% utilization, outside
the specification's outline. A value other than 24 changes the candidate
range of the interface specification (sections 4 and 5.5) and the rule
columns, which hold three and two SRAMs for 20 and two and two for 16.
The derivative of section 13 takes 16, with the trie SRAMs stacked two
halos apart, so that its trie column is 138.96 um tall and utilization
sets its core (DR-26). The derivative of section 15 takes 28 in an outline
of its own. It keeps three rule SRAMs in each rule column and stacks the
seventh on the action SRAM, so that no column holds four rule SRAMs and
utilization sets its core as well.

12 The 1.2 GHz grade
====================

The switch has a faster part whose pipelines run at 1.2 GHz. Release 2.0
closes the same slice for it as a speed grade, ``pce_g12``, with the same
function, pins, pin order, pipeline, latency of 14 cycles, 13 SRAMs,
outline and scan, at a period of 833 ps at SS with the same OCV and
uncertainties, and the 10 ns shift clock. Its fragment-rule revision,
``pce_g12_eco``, is a metal-only change on the routed ``pce_g12`` base, as
in section 10. Both grades are built and signed off from one checkout, and
the grade changes none of the 1.1 GHz grade's RTL, netlist, scripts and
layout (DR-24).

12.1 Build
----------

The grade is built by the same targets with ``GRADE=g12`` (or ``make
g12-final``, ``make g12-eco`` and so on) into ``build/pce_g12/`` and
``build/pce_g12_eco/``. It reads its own design description
(``design_g12.json``, 0.833 ns), constraints (``constraints/g12/``), flow
settings (``flow/g12/config.mk``) and revision settings
(``flow/g12/eco.mk``), and its sign-off configurations
(``signoff/pce_g12.toml`` and ``signoff/pce_g12_eco.toml``) include the
locked ``pce_g12.limits.toml``. The RTL is the 1.1 RTL, unchanged. The
first trial met every stage at 833 ps by threshold voltage and sizing
alone (run record 012), so no RTL change was made.

The grade's floorplan takes the outline, the channels and the macro
columns from the 1.1 synthesized netlist, and the scan pins from the 1.1
placed design, so the die (240.84 x 162.00 um), the core, the 13 macros and
all 215 pins stand where they stand in release 1.1 (DR-25). In run R28 the
grade's own synthesized netlist of 21,805 cells gives a starting
utilization of 49.2% on that core, and the placed design fills 50.5% of it,
within the floorplan check's 48 to 53%.

Settings that only the grade has are the following.

- The layout constraints give the registers of the first priority level,
  which load the match nets, 50 ps, and the read-back register
  ``u_slot_c10.config_out[3]`` 60 ps, of setup uncertainty above the 27 ps,
  so that the base keeps the slack that the revision's gate and select
  pairs spend (section 12.4). Sign-off's functional constraints have none
  of it.
- Cells that global placement leaves over a macro column, where halos and
  the gaps between stacked SRAMs hold no rows, are moved to the column's
  edge on the side of their nets before legalization
  (``flow/column_sides.tcl``).
- The spare set (``flow/g12/spare_set.txt``) is mapped from the grade's own
  netlist. The revision's spare assignment takes the options ``--settle
  --tap-length 80 --flop-off-ports`` (``flow/g12/eco.mk``). It takes the
  scarcest types first, as the 1.1 GHz grade's does (section 10.2), taps
  with a spare buffer only the base nets whose new loads lie over 80 um
  away, against 50 um in the 1.1 GHz grade, and takes the spare flop that
  does not end a scan chain. It puts no spare buffer on the long nets of
  the new logic, which the 1.1 GHz grade buffers beyond 40 um.

12.2 Stage budgets
------------------

The budgets of section 8.2 become the following at 833 ps, with the same
flop, gate, derate and SRAM assumptions. Port delays stay absolute, because
the parser and the action block keep their own timing, so the port stages
lose the whole 76 ps. Reset and scan inputs get half the period outside in
functional mode, 416.5 ps. Rows that involve an SRAM are estimates.

================================ =========== ==============================================
Path                             Budget (ps) Derivation
================================ =========== ==============================================
Register to register             666         (833 - 27 - 22 - 6) / 1.05 - 75
Register to SRAM input           587         (833 - 27 - 55 - 50 - 6) / 1.05 - 75
SRAM output to register          560         (833 + 50 - 27 - 22 - 6 - 240) / 1.05
Rule data to C10                 616         register to register, less the ECO's 50 ps
P11 and P12                      666         register to register
P12 to action SRAM (A13)         587         register to SRAM input
Key pin to key register          350         (833 - 410 - 27 - 22 - 6) / 1.05
``key_valid`` to key gate        300         (833 - 410 - 27 - 45 - 30 - 6) / 1.05
Result register to result pins   254         (833 - 455 - 27 - 6) / 1.05 - 75
================================ =========== ==============================================

The worst slacks that run R28 measured on the routed grade, base
``pce_g12`` and revision ``pce_g12_eco``, are given in the following
table. The worst setup path at SS of both runs inside the source trie,
from a field register of level 1 (``u_source_trie.g_level[0].fields[33]``)
to the chip enable of the level 2 SRAM, a path that the revision does not
touch. The worst hold path at FF is a scan hop in both, between rule data
registers of rule SRAM 2 in the base and between field address registers
of the source trie's level 2 in the revision. Paths that touch an SRAM are
estimates.

===== ====== ================== ================ ================== ================
Mode  Corner Base setup         Base hold        Revision setup     Revision hold
===== ====== ================== ================ ================== ================
func  SS     +42.7 ps           +32.0 ps         +42.7 ps           +31.8 ps
func  TT     +202.5 ps          +22.1 ps         +202.2 ps          +22.1 ps
func  FF     +236.0 ps          +11.7 ps         +235.9 ps          +12.4 ps
shift SS     +4.63 ns           +32.0 ps         +4.63 ns           +31.8 ps
shift TT     +4.72 ns           +22.1 ps         +4.72 ns           +22.1 ps
shift FF     +4.77 ns           +11.7 ps         +4.77 ns           +12.4 ps
===== ====== ================== ================ ================== ================

Port delays count from the mean clock arrival at the registers, as in
section 8.2. In run R28 the 209 registers on port paths receive the clock
within 19.1 ps of that mean at SS (at most 41.65 ps, 5% of the period),
and all registers within 22.2 ps.

12.3 SRAM clocks
----------------

The SRAM clock pins are hung on the register tree early, as in section 8.3,
with the same aim of 45 ps at the fast corner. ``make g12-sram-clock-offsets``
measured the offsets after routing in run R28. At the slow corner they span
10.9 ps late to 46.1 ps early (31.9 ps early on average, against a register
mean of 213.9 ps), and at the fast corner 7.0 ps late to 33.8 ps early
(21.8 ps early on average, against 129.1 ps). The late SRAM is rule SRAM 0,
and only rule SRAM 5 comes at least the 33 ps early that hold at the SRAM
inputs needs at the fast corner. The flow's hold repair makes up the rest
at the inputs of the other twelve, rule SRAM 0's included, and sign-off's
hold check passes at every corner. The grade's hold at FF is +11.7 ps.
These figures rest on the typical-only SRAM views and are estimates.

12.4 ECO reserve
----------------

The grade keeps the reserve of section 8.4 on every path that its
metal-only revision lengthens, not only through the match nets (DR-23).
Its layout constraints give the first priority level's registers, the
loads of the match nets, 50 ps of setup uncertainty above the 27 ps, and
the read-back register ``u_slot_c10.config_out[3]`` 60 ps. The flow's
repair therefore keeps that much more slack on the paths into those
registers, while sign-off's functional constraints time them as every
other register.

The base was frozen only after a trial metal-only revision on it reached
at least 0 ps of functional setup at SS on every endpoint and at least 0 ps
of hold at FF, with the base at 50 ps or more through the match nets. The
trials and their worst paths are in run record 012. In run R28,
``make g12-match-slack`` gives +100.7 ps through the match nets of the base
and ``make g12-eco-match-slack`` +69.5 ps through the spare gate pairs of
the revision. The revision's worst setup path at SS has +42.7 ps in
sign-off, on the base's trie path of section 12.2, and its worst hold path
at FF +12.4 ps. Hold in the change needed no repair.

12.5 Threshold voltages, power and drop
---------------------------------------

SLVT cells are 8.6% of the routed grade's 27,988 cells (run R28), against
at most 28%, and were 12.9% in the first trial (run G1). The flow's repair
chooses the threshold voltage of each cell by slack, and most flops stay
RVT scan flops.

The power of the grade at TT over the workload window (2,616 to 5,283 ns of
the workload run at 833 ps) is given in the following table, from run R28.
The SRAM figures are the macros' Liberty power plus the specification's
estimates for the grade, 3.3 mW a rule SRAM and 1.65 mW for each other
SRAM, so they and the totals are estimates.

=============================== ================== ==================
Part                            ``pce_g12``        ``pce_g12_eco``
=============================== ================== ==================
Standard cells, one key a cycle 17.88 mW           18.01 mW
Standard cells, no keys         1.02 mW            1.02 mW
Ratio, no keys to full          5.7%               5.7%
Leakage                         1.72 mW            1.72 mW
SRAMs (estimate)                75.8 mW            75.8 mW
Total (estimate)                93.7 mW            93.8 mW
=============================== ================== ==================

The idle standard-cell power is within the 15% limit. The static drop at
TT with the feed points of section 7.2 and the grade's SRAM figures is
1.66% (11.6 mV) on VSS and 1.35% (9.45 mV) on VDD in the base, and 1.68%
(11.8 mV) and 1.39% (9.73 mV) in the revision (run R28), within 3% a
rail. These figures rest on the SRAM estimates.

12.6 Spare cells
----------------

The grade's spare set is derived from its own mapping of the fragment
rule, as in section 10.1, and is written to ``flow/g12/spare_set.txt`` by
``make g12-spare-set``. The decode and match clusters are those of the
1.1 GHz grade. The C10 cluster's mapping differs, and is given in the
following table with the cells that the mapped change uses and the spares.

========= ========================= ========== ======
Cluster   Type                      Used       Spares
========= ========================= ========== ======
C10       NAND2x1 (RVT)             4          6
C10       NOR2x1 (RVT)              5          8
C10       INVx1 (RVT)               4          6
C10       AOI21x1 (RVT)             2          3
C10       BUFx4 (RVT)               1          2
C10       NAND2x2 (SLVT), select    2          3
C10       SDFHx1 (RVT), flop        1          2
========= ========================= ========== ======

That is 702 spares and 100 TIELOx1 cells, 67.4 um2 in the placed design
of run R28. In that run the revision uses 409 of them, among them seven
BUFx4 and the spare flop ``spare_c10_flop_0``. Five of the buffers drive
wide nets, and two tap long inputs, the reset leaf
``u_reset_tree.leaf[2]`` and the R9 slot's configuration field register
``u_slot_r9.config_out[3]``, whose farthest new loads lie 114.5 and
90.5 um away.

``make g12-eco-provisions`` holds the grade's placed and final netlists to
the same spare counts, ties, spare flops and distances as the 1.1 GHz
grade's. In the routed design of run R28 the nearest spare gate pair of
every match net stands at most 2.0 um from its loads' middle, against the
bound of 5 um, and run R29 passes the check on the same layout.

13 The 16-candidate derivative
==============================

Some line cards of the switch family need fewer rules a bucket and budget
area and power a slice more tightly. Release 3.0 adds the derivative
``pce_c16`` for them: 16 candidates a bucket (1,024 rules in four rule
SRAMs), 11 SRAMs in all, at 909 ps. Ports, pin names and order, key and
result formats, the configuration protocol, the pipeline, the latency of 14
cycles and the three cycles from rule data to winner are those of ``pce``.
A configuration access to a rule candidate of 16 to 31 behaves as one to an
entry beyond a table (Cootehill-PCE interface specification, section 4).
Adding the derivative left the builds of releases 1.1 and 2.0 unchanged,
byte for byte (DR-27).

13.1 Function and build
-----------------------

The derivative has the fragment rule of section 10 in its RTL, behind the
same configuration bit, which reset clears. With the bit clear it behaves
cycle for cycle as the base does at 16 candidates, and with it set as the
revision does, so one netlist delivers both revisions of the requirements,
and the customer's choice costs a configuration write. The rule's flop is
on the C10 leaf and its gates lie on the match nets, as in section 10.

The derivative is built with ``GRADE=c16`` (or ``make c16-final`` and so
on) into ``build/pce_c16/``. Its design description ``design_c16.json``
names ``rtl/c16/pce_pkg.sv`` (``CANDIDATES`` of 16 and the rule's bit),
``rtl/c16/pce.sv`` (the rule) and ``rtl/c16/pce_priority.sv`` (the C10
leaf clock brought out), and the slice's other sources. The three files
repeat most lines of the slice's own, which the derivative leaves as they
are (DR-27), so a fix in one of those lines is made in both. The
derivative reads the slice's constraints, and its flow settings
(``flow/c16/config.mk``) change only the floorplan script, the placement
hooks and the trial's path report. Its sign-off configuration
``signoff/pce_c16.toml`` includes the locked ``pce_c16.limits.toml``.
The first synthesis gave 19,586 cells besides the 11 SRAMs (run D1). In
run R27 synthesis gives 19,471 besides the SRAMs, of which sign-off counts
19,462, buffers and ties aside, against the specification's ceiling of
39,000.

13.2 Spare cells
----------------

The derivative carries no spare cells and keeps no match-net reserve
(DR-28). With the rule and its bit in the netlist, no late change that the
requirements name is left, and section 10's rule derives spares from a
named change only. A later change of the rule's semantics is therefore a
base-layer ECO. If the customer names an alternative before tapeout, a
spare set is derived from it, with decode clusters at the port-field
registers, as in section 10.1.

13.3 Outline and columns
------------------------

The outline is 3:2 east-west at 50% starting utilization, from the
derivative's own synthesized netlist. The trie SRAMs stack with one halo
(2.16 um) at each end of their columns and two between them, 138.96 um in
all, so that utilization, not the trie column, sets the core (DR-26). The
sizes are given in the following table (run D6).

============================== ============ ==========================================
Item                           Figure       Derivation
============================== ============ ==========================================
Macro area                     11,140 um2   7 x 16.72 x 42.0 + 4 x 33.25 x 46.8
Cell area at synthesis         3,699 um2    scan flops counted as their scan twins
Core                           211.03 x     (11,140 + 3,699) / 0.50 = 29,686 um2 at
                               140.67 um    3:2, rows of 0.27 um
Die                            215.35 x     core and 2.16 um on each side, 31,224 um2
                               144.99 um    (goal 30,000 to 31,900)
Starting utilization           50.0%        synthesized netlist
Placed utilization             51.1%        within the floorplan check's 48 to 53%
============================== ============ ==========================================

The column order is the slice's, west to east: the ingress channel, the
source and destination trie columns, the destination channel, the west
rule column, the comparator band, the east rule column, the crossing
channel, the action SRAM and the egress channel. The channels take widths
in proportion to the cell area of their regions, as in section 6.2, except
that the crossing and egress channels, which hold only the result path,
keep two halos and four microns of rows, and the band gets the 8.64 um that
this saves. The band routes 1,024 read bits and 1,024 write bits between
the rule columns' pin edges. The columns and channels are given in the
following table, with the macros' placed edges and the core's west edge
at 2.16 um.

===================== ========== ==================== ================================
Column or channel     x (um)     Width (um)           Macros, bottoms (um)
===================== ========== ==================== ================================
Ingress channel       2.16       27.22
Source trie           29.38      16.72                R0, 5.14, 51.46 and 97.78
Destination trie      50.54      16.72                MY, as the source trie
Destination channel   67.26      15.25
West rule column      82.51      33.25                MY, 17.81 and 80.30
Comparator band       115.76     30.25
East rule column      146.02     33.25                MX, 17.83 and 80.33
Crossing channel      179.27     8.65
Action SRAM           187.92     16.72                R0, 51.46
Egress channel        204.64     8.55
===================== ========== ==================== ================================

Each rule SRAM's 256 read pins lie along the lowest 12 um of its pin edge.
The east rule column is flipped north to south, so that its read pins lie
at the upper end of each SRAM, and the four groups of read registers stand
at different heights of the band. With both columns upright, the registers
of the two lower SRAMs filled the band beside them and the global route
overflowed at the lower east corner (runs D2 and D3). A flipped SRAM's
origin sits half an M4 pitch (0.024 um) off the grid, where its pins meet
the tracks. Every macro keeps its halo as a soft blockage, the gaps
between stacked SRAMs are soft blockages, and the band has a density cap
of 50% for global placement, which is dropped before legalization. In run
D5 the global route had no overflow, its fullest cell at 93% of what
detailed routing can fill.

Key and configuration pins are on the west edge, result pins on the east
edge, and scan pins on the south edge, in the slice's order, with the clock
and reset at the south centre. The feed points follow the chip's 40 um
bump grid of section 7.2 over the derivative's core: 20 VDD and 15 VSS
points.

13.4 Stage budgets and slack
----------------------------

The budgets of section 8.2 hold at 909 ps, but rule data to C10, which
keeps no ECO reserve in the derivative and has the register-to-register
budget of 738 ps. The trial's paths under 50 ps at SS after global
routing are given by class in run record 014. Rule data through the
comparators and the fragment gates had none.

The worst slacks of the routed derivative are given in the following
table (run R27). The worst setup path at SS runs through the priority
tree, from a first-level register (``u_priority.g_level1[2]``) to a
third-level one (``u_priority.g_level3[0]``). The worst hold path at FF is
a scan hop between two quarters of the rule staging register. Paths that
touch an SRAM are estimates.

===== ====== ================== ================
Mode  Corner Worst setup slack  Worst hold slack
===== ====== ================== ================
func  SS     +46.6 ps           +26.3 ps
func  TT     +256.4 ps          +21.0 ps
func  FF     +305.6 ps          +9.3 ps
shift SS     +4.61 ns           +26.3 ps
shift TT     +4.70 ns           +21.0 ps
shift FF     +4.75 ns           +9.3 ps
===== ====== ================== ================

The 209 registers on port paths receive the clock within 19.6 ps of the
register mean at SS (at most 45.45 ps).

13.5 SRAM clocks
----------------

The SRAM clock pins are hung on the register tree early, as in section
8.3. ``make c16-sram-clock-offsets`` measured the offsets after routing
(run R27), against a register mean of 209.0 ps at the slow corner and
125.8 ps at the fast one. They are given in the following table, and rest
on the typical-only SRAM views.

=========================== ================= =================
SRAM                        Early, slow (ps)  Early, fast (ps)
=========================== ================= =================
Source trie level 1         33.7              19.6
Source trie level 2         23.1              21.4
Source trie level 3         20.7              19.0
Destination trie level 1    22.5              20.7
Destination trie level 2    25.4              23.7
Destination trie level 3    22.3              20.6
Rule SRAM 0                 41.1              26.0
Rule SRAM 1                 43.5              30.1
Rule SRAM 2                 40.0              26.6
Rule SRAM 3                 39.3              25.9
Action                      35.8              22.2
=========================== ================= =================

All 11 SRAMs come out less than the 33 ps early that hold at their inputs
needs at the fast corner, and the flow's hold repair makes up the rest at
their inputs. The derivative's hold at FF is +9.3 ps.

13.6 Power, drop and threshold voltages
---------------------------------------

The power at TT over the workload window (2,390 to 5,300 ns of the
workload run) and over the idle run's window is given in the following
table (run R27). The SRAM figures are the macros' Liberty power plus the
specification's estimates (3.0 mW a rule SRAM and 1.5 mW for each other
SRAM), so they and the totals are estimates.

=============================== ================== ==================
Part                            One key a cycle    No keys
                                (mW)               (mW)
=============================== ================== ==================
Standard cells                  13.47              0.87
SRAMs (estimate)                56.96              56.47
Total (estimate)                70.44              57.34
=============================== ================== ==================

With no keys the standard cells draw 6.5% of their power at one key a
cycle, against the limit of 15%. Leakage is about 1.44 mW in both runs,
SRAMs included. The static drop at TT with the feed points
of section 13.3 is 1.68% (11.8 mV) on VSS and 1.56% (10.9 mV) on VDD,
within 3% a rail, and rests on the SRAM estimates. SLVT cells are 4.3% of
the routed derivative's 24,490 cells, against at most 28%.

14 The power-recovered slice
============================

An idle ``pce`` draws 69.6 mW of its 85.6 mW at one key a cycle (run R29,
TT, SRAM estimates included), nearly all of it SRAM clock power on edges
that no key or access needs. Release 4.0 adds ``pce_lp``, a drop-in
replacement of the slice for new tapeouts with lower power with and
without keys. Ports, pin names and places, formats, the configuration
protocol, 24 candidates, 13 SRAMs, the pipeline, the latency of 14 cycles
and the three cycles from rule data to winner are those of ``pce``. The
fragment rule is in its RTL behind control bit 3, as in section 13.1, so
with the bit clear it behaves cycle for cycle as ``pce`` and with it set as
``pce_eco``. It carries no spare cells and keeps no match-net reserve, for
the reason of section 13.2. Adding it left the builds of releases 1.1,
2.0 and 3.0 unchanged, byte for byte.

14.1 Function and build
-----------------------

``pce_lp`` is built with ``GRADE=lp`` (``make lp-final`` and so on) into
``build/pce_lp/``. Its design description ``design_lp.json`` names its own
files in ``rtl/lp/`` (package, top, ingress, trie, rule array, action and
the SRAM gate wrapper), the derivative's priority tree, and the slice's
other sources. Its flow settings (``flow/lp/config.mk``) take the slice's,
with the derivative's placement hooks and its own clock tree steps. Its
sign-off configuration ``signoff/pce_lp.toml`` includes the locked
``pce_lp.limits.toml``. In run R27 synthesis gives 22,268 cells, 13 of
them SRAMs and 6,965 registers, of which sign-off counts 22,246, buffers and
ties aside, against the specification's ceiling of 44,000.

14.2 SRAM clock gates
---------------------

Each SRAM's clock passes through a gate of its own (``pce_sram_clock_gate``,
an ICGx3), placed beside the macro's clock pin. The enable is the
registered valid of the stage that presents the SRAM's address, ORed with a
configuration access to that SRAM in that slot, and ``scan_en`` holds every
gate open. No enable is taken from data read in the same cycle. With no
keys and no configuration packets, all 13 gates are closed, and reset,
which clears every valid, leaves them closed. The enables are given in the
following table.

========================= ========= ==============================================
SRAM                      Address   Gate enable
========================= ========= ==============================================
Trie level 1 (both)       K0        lookup started, or an access to the level in
                                    the K0 slot
Trie level 2 (both)       T2        T2 valid and the walk bit of the level 1
                                    entry, or an access in the T2 slot
Trie level 3 (both)       T4        T4 valid and the walk bit of the level 2
                                    entry, or an access in the T4 slot
Rule SRAMs 0 to 5         T7        T7 valid, or a rule access to that SRAM in
                                    the T7 slot
Action                    P12       P12 valid, or an action access in the P12
                                    slot
========================= ========= ==============================================

A trie level that the walk no longer needs (the previous level returned a
leaf, a miss or a guard miss) is not clocked. The walk bit is computed
from the previous level's read data in its entry stage and registered
beside the entry (DR-31), so the gate's enable is that flop and the valid,
and the chip enable takes the same terms as in ``pce``. Nothing is taken
from a skipped SRAM's held output: the level's code then passes from the
level before it. The action SRAM is read on every lookup, because a miss
returns action entry 0, which only that SRAM holds (DR-30).

Two register loads that nothing reads are also gone. A configuration data
register, loaded only by configuration packets, feeds the table write
buses and the control register, so the key bits of lookups no longer
toggle the data inputs of the port and protocol tables. A trie level that
the walk has left loads neither its address nor its entry. Both keep the
behaviour cycle for cycle.

14.3 Outline and SRAM clocks
----------------------------

The die (240.84 x 162.00 um, 39,016 um2), the core (236.52 x 157.68 um),
the rows, the macros in their columns and orientations and the pins are
those of ``pce``, which the floorplan check and the hand-off check compare
with the slice's layout. In run R27 starting utilization is 49.4% and
placed utilization 50.4%, within the floorplan check's 48 to 53%.

The slice's clock tree steps hang each SRAM's pin on an ungated branch,
which would leave the gates driving nothing (DR-32). ``pce_lp`` has its
own steps (``flow/lp/sram_gate_detach.tcl`` and ``sram_gate_attach.tcl``).
Before the tree is built, each gate's clock input leaves the net, so the
tree neither balances the gates nor puts the SRAMs on a tree of their own.
After it, each gate is moved beside its SRAM's clock pin, just outside the
halo, and hung where the SRAM pin, through the gate, comes 45 ps ahead of
the registers' mean at FF, as the hold at its 2,102 inputs needs (section
8.3). The net after the root buffer is offered as a branch, so that an
early one lies within reach of every column. SRAMs that no branch brings
early enough go onto a spine of their own, a BUFx24 beside the root that
the clock port's net drives, and delay buffers then take every SRAM back
to its target. The gates are then held in place (``make lp-sram-gates``:
each gate 2.6 to 3.6 um from its pin in run R27).

``make lp-sram-clock-offsets`` measures the offsets after routing and
fails at the fast corner on an SRAM less than 33 ps early (section 8.3).
Its figures are given in the following table (run R27), against a register
mean of 261.5 ps at the slow corner and 165.1 ps at the fast one. Every
SRAM comes at least 43.1 ps early at the fast corner. The figures rest on
the typical-only SRAM views.

=========================== =========== ====== ================= =================
SRAM                        Branch      Delays Early, slow (ps)  Early, fast (ps)
=========================== =========== ====== ================= =================
Source trie level 1         upper net   1      59.5              43.1
Source trie level 2         upper net   1      60.9              44.2
Source trie level 3         upper net   2      54.5              46.2
Destination trie level 1    upper net   1      59.7              43.5
Destination trie level 2    upper net   1      66.4              49.8
Destination trie level 3    upper net   2      54.7              47.0
Rule SRAM 0                 upper net   0      72.0              43.8
Rule SRAM 1                 upper net   0      78.7              50.2
Rule SRAM 2                 upper net   2      54.7              46.7
Rule SRAM 3                 upper net   0      71.9              43.5
Rule SRAM 4                 upper net   0      74.4              45.9
Rule SRAM 5                 spine       2      66.2              46.8
Action                      spine       2      65.1              45.6
=========================== =========== ====== ================= =================

14.4 Slack
----------

The worst slacks of the routed slice are given in the following table (run
R27). The worst setup path at SS runs through the priority tree, from a
first-level register (``u_priority.g_level1[4]``) to a third-level one
(``u_priority.g_level3[1]``). The gates' own clock comes 119 to 158 ps
ahead of the registers' mean at SS, which their enables' budget gives up,
and every enable kept 148.2 to 337.6 ps at SS after global routing,
against the 25 ps that the trial asked. Recovery by downsizing and
threshold voltage beyond the tree's repair was tried and changed no cell
(run record 017), so the margin of 25 ps at SS stands.

===== ====== ================== ================
Mode  Corner Worst setup slack  Worst hold slack
===== ====== ================== ================
func  SS     +40.7 ps           +25.7 ps
func  TT     +230.5 ps          +13.1 ps
func  FF     +284.6 ps          +7.6 ps
shift SS     +4.59 ns           +25.7 ps
shift TT     +4.68 ns           +13.1 ps
shift FF     +4.73 ns           +7.6 ps
===== ====== ================== ================

The 273 registers on port paths receive the clock within 25.2 ps of the
register mean at SS (at most 45.45 ps).

14.5 Power
----------

The power at TT over the workload window and over the idle run's window,
by group, is given in the following table against the slice's (run R27).
SRAM power is the macros' Liberty power plus the specification's
estimates (3.0 mW a rule SRAM and 1.5 mW for each other SRAM), so it and
the totals are estimates.

======================= =========== =========== =========== ===========
Group (mW)              ``pce``     ``pce``     ``pce_lp``  ``pce_lp``
                        one key     no keys     one key     no keys
======================= =========== =========== =========== ===========
Clock network           2.987       0.811       2.827       0.769
Registers               7.625       0.050       6.630       0.051
Logic                   5.797       0.023       4.396       0.041
Standard cells          16.409      0.884       13.854      0.861
SRAM, Liberty           40.924      40.148      35.914      1.676
SRAM, estimates         28.500      28.500      28.500      28.500
Total (estimate)        85.833      69.533      78.268      31.037
======================= =========== =========== =========== ===========

The same runs by unit are given in the following table, in mW at one key a
cycle. Synthesis flattens the logic between registers, so logic is given
by kind of cell, not by unit.

======================= ========== ========== ========== ==========
Unit (mW, one key)      ``pce``    ``pce``    ``pce_lp`` ``pce_lp``
                        cells      SRAM       cells      SRAM
======================= ========== ========== ========== ==========
Rule array              3.676      19.121     3.675      19.125
Destination trie        0.969      9.345      0.821      7.247
Source trie             0.954      9.354      0.736      6.435
Action                  0.166      3.104      0.170      3.107
Priority tree           0.608                 0.616
Port tables, both       0.633                 0.021
Protocol table          0.040                 0.003
Ingress                 0.300                 0.325
Slots T1 to A13         0.609                 0.606
Logic from synthesis    2.861                 2.722
Clock tree buffers      2.643                 2.474
Repair buffers          2.712                 1.431
Port buffers            0.222                 0.243
======================= ========== ========== ========== ==========

Each lever and its saving, measured in sign-off's power runs, is given in
the following table (run record 017).

=========================================== ================== ===============
Lever                                       Saving             Runs
=========================================== ================== ===============
L1, SRAM clock gates                        38.5 mW of SRAM    R14, L2
                                            with no keys
L2, trie levels after the walk              5.05 mW of SRAM    R14, L2
                                            at one key a cycle
L3, table write buses from the              0.65 mW            L2, L3
configuration data register
L3, trie address and entry after the walk   0.36 mW            L2, L3
L4, clock network                           no lever of its    n/a
                                            own
L5, recovery beyond the tree's repair       none, no cell      L4
                                            changed
=========================================== ================== ===============

In run R27 leakage at TT is 0.029 mW of standard cells and 1.68 mW of
SRAMs, and at SS 0.224 mW and 1.68 mW (the SRAM views have one corner).
With no keys the standard cells draw 6.2% of their power at one key a
cycle, against the limit of 15%. The static drop at TT with the slice's
feed points is 2.22% (15.5 mV) on VSS, at the SRAM clock spine's buffer
beside the root, and 1.49% (10.4 mV) on VDD, at the root buffer, within 3%
a rail, and rests on the SRAM estimates. SLVT cells are 7.4% of the routed
slice's 26,479 cells, against at most 28%.

15 The 28-candidate derivative
==============================

Line cards that carry larger access lists need more rules a bucket than the
slice's 24. Release 5.0 adds the derivative ``pce_c28`` for them: 28
candidates a bucket (1,792 rules in seven rule SRAMs), 14 SRAMs in all, at
909 ps. It is built on ``pce_lp`` and keeps its SRAM clock gates, trie read
skipping, configuration data register and the fragment rule behind control
bit 3, which reset clears. It carries no spare cells and keeps no match-net
reserve, for the reason of section 13.2. Ports, pin names and order, key and
result formats, the configuration protocol, the pipeline, the latency of 14
cycles, the three cycles from rule data to winner (edges 9 to 12) and ties
to the lower candidate are those of ``pce_lp``. Candidates 0 to 27 exist,
and an entry index with a candidate of 28 to 31 is beyond the table
(Cootehill-PCE interface specification, section 4). Adding the derivative
left the builds of releases 1.1, 2.0, 3.0 and 4.0 unchanged, byte for
byte.

15.1 Function and build
-----------------------

``pce_c28`` is built with ``GRADE=c28`` (``make c28-final`` and so on) into
``build/pce_c28/``. Its design description ``design_c28.json`` names
``rtl/c28/pce_size_pkg.sv``, which sets ``CANDIDATES`` to 28, and otherwise
the files of ``pce_lp``. Each level takes its candidate count from a size
package of its own (``rtl/lp/pce_size_pkg.sv`` holds 24), and the east
candidates below are generated only above 24, so no unit file is copied.
With the size packages in place, ``pce_lp``'s synthesized netlist, routed
netlist and final DEF kept release 4.0's hashes (``make
release40-unchanged``, section 1). The build takes
``pce_lp``'s flow settings and clock gate steps, with the derivative's own
floorplan script (``flow/c28/floorplan.py``), its path classes
(``flow/c28/path_classes.tcl``) and a wider hold margin after routing
(``flow/c28/config.mk``, section 15.4). The sign-off configuration
``signoff/pce_c28.toml`` includes the locked ``pce_c28.limits.toml``.
The first synthesis gave 23,868 cells, 14 of them SRAMs, with 7,386
registers (run C1). In run R27 synthesis gives 23,927 cells with the same
registers, and sign-off counts 23,904 of them, buffers and ties aside,
against the specification's ceiling of 46,400.

Candidates 0 to 23 are read, compared and resolved in the band as in
``pce_lp``. Candidates 24 to 27 are held in rule SRAM 6, the seventh rule
SRAM, which stands in the east macro column with the action SRAM, and are
compared beside its read pins in the crossing channel. The stages of both
groups are given in the following table.

==== ====== ================================= ==================================
Edge Stage  Candidates 0 to 23, in the band   Candidates 24 to 27, beside rule
                                              SRAM 6
==== ====== ================================= ==================================
7    T7     bucket and row address in the     the same register, no copy
            destination trie's code register
8    R8     six rule SRAMs read               rule SRAM 6 read, its address
                                              repeated along the way
9    R9     rule data and key codewords       rule data and a second key
            registered                        register (codewords, masks,
                                              fragment flag), read select and
                                              quarter registered
10   C10    comparators and first tree        comparators and first tree
            level, a rule read loaded into    level, the read quarter
            the configuration field           registered
11   P11    tree levels two and three         the two east contenders join
                                              level two, an east read loaded
                                              into the configuration field
12   P12    tree levels four and five         the east subtree meets
                                              candidates 16 to 23 at level four
==== ====== ================================= ==================================

Control bit 3 is one flop, written at C10. The east comparators take it
from that flop and not from a copy carried with the slot, so a lookup just
behind the control write that sets it sees one value on all 28 candidates
(DR-34). A rule read of candidates 24 to 27 is selected beside rule SRAM 6
and reaches the configuration field one stage later than a band read, so it
still leaves at O14 in key order. The bucket and row address leave the
destination trie's T7 code register, whose input was ``pce_lp``'s worst
setup path in run L6, and are repeated over some 200 um to rule SRAM 6,
with no copy of that register (DR-35). Rule writes still pass through the
one staging register in the band, so the 256 write data bits of rule SRAM 6
cross the east rule column.

15.2 Outline and columns
------------------------

The outline is 3:2 east-west at 50% starting utilization, from the
derivative's own synthesized netlist. A column of four rule SRAMs would be
208.8 um tall (section 11), so the west and east rule columns keep three
rule SRAMs each, 157.68 um with their halos, and rule SRAM 6 is stacked on
the action SRAM in the east macro column, 101.76 um with its halos. Both
fit the core's height, so utilization sets the core. The sizes are given in
the following table (the floorplan report of run C2, which C3 repeats).

============================== ============ ==========================================
Item                           Figure       Derivation
============================== ============ ==========================================
Macro area                     15,808 um2   7 x 16.72 x 42.0 + 7 x 33.25 x 46.8
Cell area at synthesis         4,426 um2    scan flops counted as their scan twins
Core                           246.24 x     (15,808 + 4,426) / 0.50 = 40,468 um2 at
                               164.16 um    3:2, rows of 0.27 um
Die                            250.56 x     core and 2.16 um on each side, 42,214 um2
                               168.48 um    (goal 40,500 to 43,600)
Starting utilization           50.1%        synthesized netlist
Placed utilization             51.1%        within the floorplan check's 48 to 53%
============================== ============ ==========================================

The east macro column is as wide as a rule SRAM, 16.53 um wider than the
slice's action SRAM, so the five channels share less width than in the
slice. The band keeps the width that routes ``pce_lp``'s 1,536 read bits,
the crossing channel holds the read registers, comparators and subtree of
candidates 24 to 27, and the ingress channel takes what is left (DR-33).
The columns and channels are given in the following table, with the
macros' placed edges, the core's west edge at 2.16 um and the channel
widths that the plan budgeted.

===================== ========== ========== ========== ===================================
Column or channel     x (um)     Width (um) Budget     Macros, bottoms (um)
                                            (um)
===================== ========== ========== ========== ===================================
Ingress channel       2.16       29.38      28.8
Source trie           31.54      16.72                 R0, 11.66, 63.22 and 114.77
Destination trie      52.70      16.72                 MY, as the source trie
Destination channel   69.42      16.11      16.0
West rule column      85.54      33.25                 MY, 8.06, 60.82 and 113.57
Comparator band       118.79     33.71      33.7
East rule column      152.50     33.25                 MX, 8.09, 60.84 and 113.59
Crossing channel      185.75     16.86      17.0
East macro column     202.61     33.25                 rule SRAM 6 R0 at 84.00, action
                                                       SRAM R0 at 37.68 (x 219.02)
Egress channel        235.86     12.54      12.64
===================== ========== ========== ========== ===================================

Rule SRAM 6 faces west, towards its read registers and comparators in the
crossing channel. The action SRAM stands at the east side of the column,
below it, with two halos between them. The east rule column is flipped
north to south as in ``pce_c16`` (section 13.3), so that the read
registers of the band's six SRAMs stand at different heights. Every macro
keeps its halo as a soft blockage, the gaps between stacked SRAMs are soft
blockages, and the floorplan check passes 19 of 19 items (run R27).

Key and configuration pins are on the west edge, result pins on the east
edge and scan pins on the south edge, in the slice's order, with the clock
and reset at the south centre. The feed points follow the chip's 40 um bump
grid of section 7.2 over the derivative's core, 24 VDD and 24 VSS points.
Rule SRAM 6 faces west like the east rule column but stands beyond it, so
the band of section 7.1 ends at the east rule column's west edge, and the
M5 straps over the east rule column, the crossing channel and the east
macro column keep the pitch of 5.4 um a net. The 7,386 SDFH flops form
eight scan chains, six of 923 flops and two of 924 (chains 3 and 7), which
the scan shift check of run R27 passed.

15.3 Crossings and path classes
-------------------------------

The floorplan was judged at global route before any other closure work
(run C2). The global route of run C2, which C3 repeats, has six
overflowing edges on M6, each one track over, at x 150.5 to 152.8 um and
y 87.8 to 90.1 um. That is the band's east edge beside the write data pins
of rule SRAM 4, where the write data bus to rule SRAM 6 leaves the band. The
fullest cell there is at 98% of what detailed routing can fill, and
detailed routing leaves no violation.

The nets that cross the east rule column, counted by ``make c28-crossings``
from the global route's guides, are given in the following table (run C2).
A net is counted over the column when its guides cover the column's width
within the SRAMs' height. The layer counts name the nets with a guide
across a quarter of the column or more on that layer, so a net can count
on more than one layer.

============================== ====== ======== ================================
Group                          Nets   Between  Layers
                                      SRAMs
============================== ====== ======== ================================
Key codewords and masks        51     10       M2 4, M4 4, M6 43
Fragment flag                  2      0        M6 2
Bucket and row address         6      0        M6 6
Write data to rule SRAM 6      256    166      M2 86, M4 72, M6 129
Enables of rule SRAM 6         3      1        M2 1, M6 2
Read select of 24 to 27        3      1        M2 1, M6 2
Rule data into comparators     44     7        M2 5, M4 2, M6 37
Band contenders into P11       27     0        M6 27
East contenders into P11       0
East read-back into P11        0
Band read-back into C10        74     44       M2 18, M4 21, M6 39
Control bit 3                  0
Winner into A13                0
Scan and reset                 8      1        M4 1, M6 7
Other                          95     31       M2 13, M4 12, M6 76
Total                          569    261
============================== ====== ======== ================================

One scan net goes around the column, and nine clock nets cross it
uncounted. The key codewords, masks and fragment flag take 53 nets, near
the plan's 50. The placer put the P11 registers beside rule SRAM 6 (x 188
to 196 um), east of the column, so the east contenders do not cross and the
band's tree crosses east instead, with 27 nets from its level-one registers
and part of the 95 nets of no group, many of which end at P11 registers.
The winner then no longer crosses into A13.

The setup paths at the slow corner under 50 ps, by class, are given in the
following table, after global routing (C2, repeated by C3) and on the
routed design (C3). Each entry gives the number of endpoints under 50 ps
and the worst of them. The classes ``address`` and ``sram_row`` are given
by their worst slack at any value.

=============== ================================ =========== ======================== ===========
Class           Paths                            Global      Worst path at global     Routed
                                                 route (ps)  route                    (ps)
=============== ================================ =========== ======================== ===========
``gate_enable`` into an SRAM clock gate's enable none        all 14 at 125.6 or more  none
``ports``       input or output port             28, +35.3   ``scan_en`` to the       none
                                                             action gate's SE
``address``     bucket and row address to a      +186.0      rule SRAM 6              +189.5
                rule SRAM (worst)
``sram_row``    rule SRAM output to R9 (worst)   +637.0      rule SRAM 6              +628.6
``band_data``   rule data into C10, 0 to 23      1, +45.0    bit 3 flop to            none
                                                             ``g_level1[4]``
``east_data``   rule data into C10, 24 to 27     none                                 none
``east_p11``    east contenders into P11         none                                 none
``band_read``   read-back into C10               none                                 none
``east_read``   read-back of 24 to 27, C10 and   none                                 none
                P11
``key_t1``      into the T1 slot                 11, +36.7   ``u_ingress.key[81]`` to 11, +34.9
                                                             the T1 slot
``trie``        trie address and walk            3, +40.6    level 1 address field to 2, +43.6
                                                             level 2 SRAM
``tree``        winner tree stages from R8 on    10, +36.0   ``g_level1[2]`` to       1, +48.7
                                                             ``g_level3[0]``
``rule_write``  rule SRAM write data and enables none                                 none
=============== ================================ =========== ======================== ===========

The bucket address has at least 186.0 ps on all seven SRAMs, its least on
rule SRAM 6, so repeating it without a copy of the T7 register costs the
slice's worst path nothing (DR-35). Read-back on both sides, the east rule
data and the east contenders have no path under 50 ps (DR-34). The
``ports`` paths at global route end at the SRAM gates' SE pins, which the
layout's constraints time against the functional clock, and sign-off holds
``scan_en`` at 0 in that mode.

15.4 Slack
----------

The worst slacks of the routed derivative are given in the following table
(run R27). The worst setup path at SS runs inside the source trie, from a
field register of level 2 (``u_source_trie.g_level[1].fields[32]``) to a
read code of level 3. The worst hold path at FF is a scan hop from the P12
slot's configuration field into the east read data register. Paths that
touch an SRAM are estimates.

===== ====== ================== ================
Mode  Corner Worst setup slack  Worst hold slack
===== ====== ================== ================
func  SS     +60.6 ps           +31.2 ps
func  TT     +247.6 ps          +20.3 ps
func  FF     +288.8 ps          +10.4 ps
shift SS     +4.59 ns           +31.2 ps
shift TT     +4.69 ns           +20.3 ps
shift FF     +4.75 ns           +10.4 ps
===== ====== ================== ================

The repair after routing keeps 10 ps of hold margin in the derivative,
against 5 ps in the other levels (``ROUTE_HOLD_MARGIN`` in
``flow/c28/config.mk``). With 5 ps, sign-off read +3.1 ps of hold at FF on
the key inputs (``key_data[27]`` into the key register) where the flow had
read 5.1 ps (run C2). In run C3 the wider margin added 872 hold buffers,
30,358 cells after routing against 29,486, and cost 0.4 ps of setup. The
routed design of run R27 has 30,595 cells, 4,987 of them buffers. Its 269
registers on port paths receive the clock within 15.9 ps of the register
mean at SS (at most 45.45 ps).

15.5 SRAM clocks and gates
--------------------------

All 14 SRAMs sit behind gates of their own, built and hung by ``pce_lp``'s
clock tree steps (section 14.3). Rule SRAM 6's gate takes the enable of the
other rule SRAMs, T7 valid or a rule access to that SRAM in the T7 slot.
Rule SRAM 6 and the action SRAM are the farthest from the root. The step
put rule SRAMs 3 and 6 and the action SRAM on the spine. The branches and
the offsets after routing (``make c28-sram-clock-offsets``) are given in
the following table (run R27), against a register mean of 260.0 ps at the
slow corner and 157.6 ps at the fast one. They rest on the typical-only
SRAM views.

=========================== ============ ====== ================= =================
SRAM                        Branch       Delays Early, slow (ps)  Early, fast (ps)
=========================== ============ ====== ================= =================
Source trie level 1         upper net    0      81.1              47.2
Source trie level 2         level two    0      52.7              34.6
Source trie level 3         upper net    2      61.9              48.9
Destination trie level 1    upper net    0      82.2              48.5
Destination trie level 2    level two    0      57.7              39.7
Destination trie level 3    upper net    2      64.0              50.7
Rule SRAM 0                 upper net    0      81.7              47.8
Rule SRAM 1                 level two    0      57.1              39.0
Rule SRAM 2                 upper net    1      68.0              46.3
Rule SRAM 3                 spine        0      83.2              40.3
Rule SRAM 4                 upper net    1      66.7              45.2
Rule SRAM 5                 upper net    1      64.2              42.8
Rule SRAM 6                 spine        0      72.7              30.6
Action                      spine        0      70.6              28.6
=========================== ============ ====== ================= =================

The action SRAM and rule SRAM 6 come 28.6 and 30.6 ps early at the fast
corner, less than the bound of 33 ps, so the step fails on them. Both hang
on the SRAM clock spine, and both stand as listed misses in
``signoff/pending``. The flow's hold repair makes up the rest at their
inputs, and sign-off's hold check passes at every corner. Every other SRAM
comes at least 34.6 ps early. Each gate stands 2.6 to 4.0 um from its
SRAM's clock pin (``make c28-sram-gates``). The gates' own clock comes 122
to 170 ps ahead of the registers' mean at SS after the clock tree step,
which their enables' budget gives up. Every enable kept at least 130.1 ps
at SS after global routing, the source trie's first level the least,
against the 25 ps that the trial asked. After routing, the least was
146.7 ps on R27's layout (``make c28-path-classes``, which R27 does not
run).

15.6 Power, drop and threshold voltages
---------------------------------------

The power at TT over the workload window and over the idle run's window,
by group, is given in the following table beside ``pce_lp``'s (run R27).
SRAM power is the macros' Liberty power plus the specification's
estimates (3.0 mW a rule SRAM and 1.5 mW for each other SRAM), so it and
the totals are estimates.

======================= ============ ============ ============ ============
Group (mW)              ``pce_c28``  ``pce_c28``  ``pce_lp``   ``pce_lp``
                        one key      no keys      one key      no keys
======================= ============ ============ ============ ============
Clock network           3.138        0.799        2.827        0.769
Registers               7.473        0.055        6.630        0.051
Logic                   5.170        0.058        4.396        0.041
Standard cells          15.781       0.912        13.854       0.861
SRAM, Liberty           39.047       1.805        35.914       1.676
SRAM, estimates         31.500       31.500       28.500       28.500
Total (estimate)        86.328       34.216       78.268       31.037
======================= ============ ============ ============ ============

At one key a cycle the derivative draws 8.1 mW more than ``pce_lp``. The
rule array's SRAM power rises by 3.1 mW of Liberty power and the 3.0 mW
estimate of rule SRAM 6. The rule array's registers add 0.60 mW, the hold
buffers 0.37 mW, the logic from synthesis 0.37 mW and the clock tree's
buffers 0.30 mW. With no keys the derivative draws 34.22 mW against the
specification's bound of 38.0 mW, and its standard cells draw 5.8% of
their power at one key a cycle, against the limit of 15%. Leakage is
0.040 mW of standard cells and 1.80 mW of SRAMs at TT, and 0.292 mW and
1.80 mW at SS (the SRAM views have one corner).

With the band of section 7.1 ending at the east rule column, the static
drop at TT with the feed points of section 15.2 is 2.64% (18.5 mV) on VDD
and 2.01% (14.1 mV) on VSS, both at the clock tree's root buffer
``clkbuf_0_clk`` (x 82.8 um, y 71.0 um), within 3% of the 0.70 V supply at
TT (21.0 mV) on each rail (run R27). Both are below the 18.9 mV that
section 7.3 designs the grid for, which is 3% of the 0.63 V supply at SS.
At the read registers of rule SRAM 6 the VSS drop is about 7.3 mV, where
it was 19.3 mV on the grid of run C3, whose band reached that SRAM. Both
figures rest on the SRAM estimates. SLVT cells are 9.0% of the routed
derivative's 30,595 cells, against at most 28%.

16 The wide-trie derivative
===========================

The address translators hold about 455 of the 600 prefixes a field that the
rule capacity allows (section 2.4), because a 64-bit entry has no room for
a guarded node's own miss code or for a leaf's second host. Release 6.0
adds the derivative ``pce_wt`` for tables of that kind: ``pce_lp``'s
function, pipeline and 24 candidates, with each translator's three levels
in 256 x 128 SRAMs (``fakeram_256x128``), still 13 SRAMs, at 909 ps. It
keeps ``pce_lp``'s SRAM clock gates, trie read skipping, configuration data
register and the fragment rule behind control bit 3. Ports, pins, key and
result formats, the latency of 14 cycles, the three cycles from rule data
to winner and every stage's edge are ``pce_lp``'s. The row format, bit 82
and the staging registers are specified in the interface specification,
section 9. Adding the derivative left the builds of releases 1.1 to 5.0
unchanged, byte for byte.

16.1 Row format study
---------------------

Three formats of the high half were fitted by the reference model before
any RTL was written (``model/wt/gen_wt_capacity.py``, which writes
``tests/cases/wt/capacity.txt``). Format A gives a guarded node its own
miss code and a second guard with a miss code of its own. Format B gives a
leaf a second tail with its own hit and outer codes, or two short tails of
up to 12 bits with their own codes. Format C holds both, chosen by the kind
of the low half. The wide builder is the 64-bit one with finer insertion
passes, a fresh layout of every window when room runs out and narrower
windows as a fallback. After every insert it must still find room for a
copy of the widest level 2 window and of the widest level 3 window, which
a hitless change of one node needs before the level 1 bank flips. The
64-bit builder keeps no such room. The prefixes that each format fits are
given in the following table, beside the 64-bit entry's (section 2.4).

======================================== ======= ====== ==== ==== ====
Set                                      Offered 64-bit A    B    C
======================================== ======= ====== ==== ==== ====
Source, 600 with the DR-1 set            600     456    490  591  599
Destination, 600 with the DR-1 set       600     455    503  591  600
10.1.1.0/24, 10.1.1.1 and 10.1.1.2       3       3      3    3    3
10.0.0.0/8 down to two hosts (a chain)   7       5      7    7    7
10.1.1.0/24 and 8 hosts                  9       9      9    9    9
10.1.1.0/24 and 32 hosts                 33      33     33   33   33
10.1.1.0/24 and 128 hosts                129     129    129  129  129
Ten /24s of 10.0.0.0/8, 20 hosts each    210     89     149  210  210
======================================== ======= ====== ==== ==== ====

Format A runs out of pool entries, since every host still needs a leaf of
its own. Format B loses 8 and 9 prefixes a field to the reserved copies.
Format C fits most and is taken. Its one miss is the source field's
19.171.74.130/32, which needs a 16-entry level 3 window, after which the
copy of the widest level 3 window no longer fits. Without that reserve
both fields fit 600 of 600. No set is limited by a guard or tail length.
The free entries that format C leaves, before and after the reserved
copies, are given in the following table.

======================================== ============= =============
Set                                      Level 2 free  Level 3 free
======================================== ============= =============
Source, 600 with the DR-1 set            58, then 52   44, then 36
Destination, 600 with the DR-1 set       52, then 44   59, then 53
Ten /24s of 10.0.0.0/8, 20 hosts each    246, then 236 149, then 137
======================================== ============= =============

Every fit is written into the ``pce_wt`` model by configuration packets,
and every boundary address of every fitted prefix is looked up on it
against the longest match.

16.2 Function and build
-----------------------

``pce_wt`` is built with ``GRADE=wt`` (``make wt-final`` and so on) into
``build/pce_wt/``. Its design description ``design_wt.json`` names
``rtl/wt/pce_size_pkg.sv``, which sets the trie row to 128 bits and names
the 256 x 128 wrapper, the wrapper ``rtl/wt/pce_sram_256x128.sv``, a
level's row logic ``rtl/wt/pce_trie_row.sv``, and otherwise the files of
``pce_lp``. The trie, ingress and top take the row width from the size
package, and the wide-row logic is generated only above 64 bits. The
wrapper is named by a text macro in each size package, because a generate
branch around the trie SRAM instance would rename ``pce_lp``'s macros. The
sources therefore compile in the description's order as one unit.
With the wide-row logic in place, ``pce_lp``'s and ``pce_c28``'s
synthesized netlists, routed netlists and final DEFs kept the hashes of
releases 4.0 and 5.0 (``make release40-unchanged`` and ``make
release50-unchanged``, section 1).

Each level's row logic holds its 64-bit staging register, which only writes
to its own table load and clear, in the stage where the level reads. There
every compare of the row runs on the SRAM's read data against the level's
address: the low half's guard, tail and outer bits and the high half's
second guard and tails. Only the match bits and the high half's two codes
are registered beside the entry (DR-38). The entry stage selects the level's
code from registered codes and computes the child index, as before. The
walk bit that the next level's gate takes is registered in the read stage
with both guards in it. Bit 82 is accepted only on tables 1 to 6, and a
trie read selects the row's half before the slot register, so the quarter
leaves at O14 as every other read.

Synthesis of the first sources gave 26,665 cells, 13 of them SRAMs, with
7,378 registers (run W1). The 413 registers over ``pce_lp``'s 6,965 are the
six staging registers and the registered match bits and codes. With the
derate of section 16.5, synthesis gives 26,598 cells in run R27, 13 of them
SRAMs, and sign-off counts 26,576 of them, buffers and ties aside, against
the specification's ceiling of 49,000.

16.3 Outline and columns
------------------------

A 256 x 128 SRAM is 16.72 x 84.0 um, twice as tall as the slice's trie
SRAM, so a column of three no longer fits. Each translator's levels are
split into three sub-columns in walk order, each holding the source level
above the same destination level. Two stacked with the slice's halos are
176.64 um tall, which sets the core's height. The width then comes from
the starting utilization. The sizes are given in the following table (the
floorplan report of run W3).

============================== ============ ==========================================
Item                           Figure       Derivation
============================== ============ ==========================================
Macro area                     18,466 um2   6 x 16.72 x 84.0 + 6 x 33.25 x 46.8 +
                                            16.72 x 42.0
Cell area at synthesis         4,711 um2    scan flops counted as their scan twins
Core height                    176.85 um    two trie SRAMs, a halo below, above and
                                            two between, in rows of 0.27 um
Core width                     265.25 um    3:2 with the height, on the site grid
Die                            269.57 x     core and 2.16 um on each side, 48,838 um2
                               181.17 um    (goal 45,900 to 50,800)
Starting utilization           49.4%        (18,466 + 4,711) / 46,909 um2
Placed utilization             50.5%        within the floorplan check's 48 to 53%
============================== ============ ==========================================

In run R27 the placed design fills 50.6% of the core.

The ingress channel, the rule columns facing the 33.7 um band, the action
column and the egress channel keep ``pce_lp``'s widths, and the trie
region takes the extra width. Level 1 faces east and level 2 west, so that
level 1's read pins, its entry stage and level 2's address pins share the
level channel. Level 3 faces east into the destination channel, which
holds its entry stage, the T7 code registers and the bucket address that
goes on to the rule SRAMs. Level 2's child index therefore crosses level 2
and level 3 to reach level 3's address pins, some 38 um. The columns and
channels are given in the following table, with the macros' placed x and
orientation and their bottoms.

===================== ========== ============ ===================================
Column or channel     x (um)     Orientation  Macros, bottoms (um)
===================== ========== ============ ===================================
Ingress channel       2.16       38.45 wide
Trie level 1          40.61      MY           source 92.78, destination 4.37
Level channel         57.33      15.25 wide
Trie level 2          72.58      R0           source 92.78, destination 4.37
Trie level 3          94.18      MY           source 92.78, destination 4.37
Destination channel   110.90     13.52 wide
West rule column      124.42     MY           11.23, 67.15 and 123.07
Comparator band       157.67     33.71 wide
East rule column      191.38     R0           11.23, 67.15 and 123.07
Crossing channel      224.63     13.41 wide
Action column         238.03     R0           69.55
Egress channel        254.75     12.66 wide
===================== ========== ============ ===================================

The pinless edges of levels 2 and 3 stand 4.88 um apart, two halos. A
trie or action SRAM that would end on an M5 strap of the grid is moved by
one grid step, and the 256 x 128 SRAMs are joined to the M5 straps by a
macro grid of their own (``flow/wt/pdn.tcl``). Pins are on the slice's
edges in the slice's order. The feed points follow the chip's 40 um bump
grid over the derivative's core, 28 VDD and 24 VSS points. The 7,378 SDFH
flops form eight scan chains, six of 922 flops and two of 923 (run R27).

16.4 Trial and path classes
---------------------------

The arrangement was judged at global route before any other closure work
(run W2, on the first sources with a 5% derate on the trie SRAMs). Four
gcell edges overflowed after the router's first pass and two after repair,
at x 191 um and y 16.5 to 18.2 um, the band's east edge beside rule SRAM 3,
and the fullest cell stood at 98% in the level channel beside source level
2's read pins. The band and the level channel carry the most wire, the
destination channel less, the ingress little. Detailed routing left no
violation, so no second arrangement was taken. With the derate of section
16.5 (run W3) the global route ends with no overflow, its fullest cell at
98% at the band's west edge (158.5, 135.7 um), and detailed routing again
leaves no violation.

The setup paths at the slow corner after global routing, by class, are
given in the following table (runs W2 and W3). A W3 entry gives the
number of endpoints under 50 ps and the worst of them, a W2 entry the
worst alone. The classes ``t7_code``, ``trie_write``, ``address`` and
``gate_enable`` are given by their worst slack at any value.

=============== ================================== =============== ===============
Class           Paths                              W2 (ps)         W3 (ps)
=============== ================================== =============== ===============
``trie_read``   SRAM output to match bits, codes   +51.7 or more   3, +44.6
                and walk bit
``child_index`` child index into a level 2 or 3    +44.6           3, +30.4
                SRAM address
``t7_code``     level 3 code into T7 (worst)       +311.1          +257.4
``trie_write``  staging register and data into a   +151.6          +125.6
                trie SRAM's write pins (worst)
``address``     bucket address to the six rule     +198.3          +213.0
                SRAMs (worst)
``gate_enable`` SRAM gate enables (worst)          +90.1           +64.2
``ports``       input or output port               71, +30.3       230, +15.6
``key_t1``      into the T1 slot                   +36.5           14, +23.0
``tree``        winner tree stages                 +48.3           2, +45.5
=============== ================================== =============== ===============

The level 3 code into T7, which was ``pce_lp``'s worst path in run L6
(+45.3 ps), keeps more than 250 ps, since its compare now runs in the
read stage (DR-38). The
``ports`` paths end at the SRAM gates' SE pins, which the layout's
constraints time against the functional clock; sign-off holds
``scan_en`` at 0 in that mode.

16.5 Slack
----------

The 256 x 128 SRAM has a typical view only, so its cell delays carry the
10% derate of the other SRAMs. The constraints name every SRAM view for
it. Run W2 had left the new view at 5%, which the early sign-off's
constraint check failed. The worst slacks of the routed derivative are
given in the following table (run R27). The worst setup path at SS runs
through the priority tree, from a first-level register
(``u_priority.g_level1[4]``) to a third-level one
(``u_priority.g_level3[1]``). The worst hold path at FF is a scan hop
between two quarters of the rule staging register. Paths that touch an
SRAM are estimates.

===== ====== ================== ================
Mode  Corner Worst setup slack  Worst hold slack
===== ====== ================== ================
func  SS     +46.9 ps           +38.1 ps
func  TT     +230.8 ps          +22.8 ps
func  FF     +281.3 ps          +10.5 ps
shift SS     +4.58 ns           +38.1 ps
shift TT     +4.68 ns           +22.8 ps
shift FF     +4.73 ns           +10.5 ps
===== ====== ================== ================

The 271 registers on port paths receive the clock within 12.3 ps of the
register mean at SS (at most 45.45 ps). The routed design has 32,079
standard cells, 4,216 of them buffers.

16.6 SRAM clocks and gates
--------------------------

All 13 SRAMs sit behind gates of their own, built and hung by ``pce_lp``'s
clock tree steps (section 14.3). The step hung the destination trie's
three levels, the source trie's third level and rule SRAMs 1, 2 and 5 on
the net after the root buffer, and put the source trie's first two levels,
rule SRAMs 0, 3 and 4 and the action SRAM on the spine from the clock
port's net. The offsets after routing (``make wt-sram-clock-offsets``) are
given in the following table (run R27), against a register mean of
241.5 ps at the slow corner and 146.0 ps at the fast one. They rest on the
typical-only SRAM views.

=========================== ============ ================= =================
SRAM                        Branch       Early, slow (ps)  Early, fast (ps)
=========================== ============ ================= =================
Source trie level 1         spine        75.3              38.5
Source trie level 2         spine        75.9              39.0
Source trie level 3         upper net    66.2              45.2
Destination trie level 1    upper net    67.0              46.0
Destination trie level 2    upper net    69.2              47.8
Destination trie level 3    upper net    59.1              45.8
Rule SRAM 0                 spine        58.5              23.0
Rule SRAM 1                 upper net    66.5              45.7
Rule SRAM 2                 upper net    62.3              41.1
Rule SRAM 3                 spine        59.6              24.1
Rule SRAM 4                 spine        66.2              30.3
Rule SRAM 5                 upper net    62.4              41.0
Action                      spine        63.7              27.9
=========================== ============ ================= =================

The SRAMs come 23.0 to 47.8 ps early at the fast corner, 38.1 ps on
average, and 58.5 to 75.9 ps at the slow one. Rule SRAMs 0, 3 and 4 and
the action SRAM come 23.0, 24.1, 30.3 and 27.9 ps early at the fast
corner, less than the bound of 33 ps, so the step fails on them. All four
hang on the spine, and they stand as listed misses in ``signoff/pending``.
The flow's hold repair makes up the rest at their inputs, and sign-off's
hold check passes at every corner. The rule columns stand 28 um further
east than in ``pce_lp``, so the spine's wire to them is longer, and its
arrival is the earliest that the step can give them. Each gate stands 3.0
to 3.8 um from its SRAM's clock pin (``make wt-sram-gates``). Every gate
enable kept at least 73.3 ps at SS after global routing, the source trie's
first level the least, against the 25 ps that the trial asked. After
routing, the least was 98.4 ps on R27's layout (``make wt-path-classes``,
which R27 does not run).

16.7 Power, drop and threshold voltages
---------------------------------------

The power at TT over the workload window and over the idle run's window,
by group, is given in the following table beside ``pce_lp``'s (run R27).
SRAM power is the macros' Liberty power plus the specification's
estimates (3.0 mW a rule SRAM, 2.0 mW a 256 x 128 trie SRAM and 1.5 mW for
the action SRAM in ``pce_wt``, 1.5 mW for every SRAM but the rule SRAMs in
``pce_lp``), so it and the totals are estimates.

======================= ============ ============ ============ ============
Group (mW)              ``pce_wt``   ``pce_wt``   ``pce_lp``   ``pce_lp``
                        one key      no keys      one key      no keys
======================= ============ ============ ============ ============
Clock network           3.157        0.837        2.827        0.769
Registers               6.595        0.050        6.630        0.051
Logic                   5.463        0.053        4.396        0.041
Standard cells          15.215       0.941        13.854       0.861
SRAM, Liberty           35.979       1.676        35.914       1.676
SRAM, estimates         31.500       31.500       28.500       28.500
Total (estimate)        82.695       34.116       78.268       31.037
======================= ============ ============ ============ ============

The 256 x 128 SRAM's Liberty view gives the same energy a clock edge and
the same leakage as the 256 x 64 one, so the SRAMs' Liberty power is
within 0.07 mW of ``pce_lp``'s and the 3.0 mW of larger estimates carry
the difference in SRAM power. The standard cells draw 1.36 mW more at one
key a cycle. Logic takes 1.07 mW of it, the high half's compares on the
read data of each level, and the clock network 0.33 mW. With no keys the
derivative draws 34.12 mW against the specification's bound of 38.0 mW,
and its standard cells draw 6.2% of their power at one key a cycle,
against the limit of 15%. Leakage of the standard cells is 0.039 mW at TT
and 0.287 mW at SS, and of the SRAMs 1.68 mW (the SRAM views have one
corner).

The static drop at TT with the feed points of section 16.3 is 1.41%
(9.9 mV) on VDD and 1.40% (9.8 mV) on VSS, both at the clock tree's root
buffer ``clkbuf_0_clk`` (x 113.8 um, y 89.4 um), within 3% of each rail
(run R27). Both rest on the SRAM estimates. SLVT cells are 8.5% of the
routed derivative's 32,079 cells, against at most 28%.
