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

The slice is one hardened level, ``pce``, in ASAP7, with about 48,000
standard cells and 13 SRAM macros. A second revision, ``pce_eco``, adds the
fragment rule of section 10 as a functional ECO on the routed ``pce``
database. Ports, packet and table formats, ordering and reset behaviour at
the ports are specified in the Cootehill-PCE interface specification.

The targets of the block are given in the following table, each with the
figure that the design is planned for. No figure has been measured yet.

================================ ================================ =================== ============
Target                           Limit                            Planned             Measured
================================ ================================ =================== ============
Core clock                       909 ps at SS, 0.63 V, 100 C,     909 ps              not yet
                                 5% OCV
Clock uncertainty                27 ps setup, 8 ps hold           as limit            not yet
Hold corners                     SS and FF                        SS, TT and FF       not yet
Scan shift clock                 10 ns (100 MHz)                  10 ns               not yet
Throughput                       1,000 results per 1,000 cycles   one lookup a cycle  not yet
Key accepted to result valid     at most 16 cycles                14 cycles           not yet
Rule data to winner registered   at most 3 cycles                 3 cycles            not yet
Key input delay                  410 ps outside the block         as limit            not yet
Result output delay              455 ps outside the block         as limit            not yet
SLVT cells                       at most 28% of cells             under 28%           not yet
Starting utilization             50%, outline 3:2 east-west       250 x 165 um core   not yet
Signal layers                    M1 to M7, M8 and M9 power only   M2 to M7            not yet
Static IR drop                   3% of the supply on each rail    18.9 mV             not yet
Idle standard-cell power         15% of power at one key a cycle  under 15%           not yet
ECO cells added or moved         at most 400                      about 100 gates     not yet
================================ ================================ =================== ============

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
whose registers are clocked only in configuration slots. The rule SRAMs have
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
shift lets it index any address bits, not only the next ones. A leaf
compares a tail of up to 24 address bits and gives one of three codes: the
hit code on the whole tail, the miss code on its outer bits and the parent
node's code elsewhere, so a host and the subnet that holds it share one
leaf (DR-14). The levels of one translator are given in the following table.

===== ===================== ============================ ==================================
Level Entries               Index                        Use
===== ===================== ============================ ==================================
1     2 banks of 128        ``{bank, A[31:25]}``         one entry per /7 block and bank
2     256                   parent base plus up to 8     node pool used by both banks  
                            address bits
3     256                   as level 2                   node pool used by both banks  
===== ===================== ============================ ==================================

Capacity depends on how prefixes spread over the address space, because a
node of stride s owns a window of 2^s pool entries (DR-15). The reference
model builds tries from sets sized to the rule capacity, 600 prefixes a
field with half of them hosts and the DR-1 set (192.168.0.0/16,
192.168.1.0/24 and 192.168.1.10/32) among them, and keeps a prefix while its
region can still be planned. Its capacity report (``tests/cases/capacity.txt``)
gives the result of commit a984204 in the following table.

=========== ======== ====== ========== ============ ============
Field       Offered  Fit    Hosts fit  Level 2 used Level 3 used
=========== ======== ====== ========== ============ ============
Source      600      361    100        192 of 256   230 of 256
Destination 600      360    95         184 of 256   233 of 256
=========== ======== ====== ========== ============ ============

The DR-1 set resolves at level 3 in both fields. The translators therefore
hold about 360 prefixes a field of this kind, not the 600 that the rule
capacity would allow. A hitless change needs free entries for its copied
nodes on top of this.

2.5 Rules and buckets
---------------------

A bucket holds ``CANDIDATES`` rules (24 planned), four to a 256-bit row of
one rule SRAM, so the rule SRAM of candidate c is c / 4. The rule table holds
64 x 24 = 1,536 rules. The rule format and the match are specified in the
interface specification, section 5.5. The bucket is the top 6 bits of the
12-bit destination code, so a rule whose destination codeword is shorter than
6 bits is stored in each bucket that it covers.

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
given in the following table. The flop counts are estimates.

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
A13 slot and result register    80     one per stage                      previous stage's slot valid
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

The key register's gate takes ``key_valid`` straight from the port. It is
placed beside the key pins on a short branch of the tree, and its budget is
given in section 8.2.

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
contents or table flops, which software rewrites after a reset.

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

With about 7,000 flops (section 4.2) a chain holds about 875, and one load
takes about 8.8 us at the 10 ns shift clock (estimate). ``scan_en`` drives
the test enable of all clock gates and gets a buffer tree. The ECO's flop
joins the chain that passes the C10 leaf.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle, 3:2 east-west, sized for 50% starting
utilization (standard cells and macros over the core). The derivation is
given in the following table. It is an estimate that the first synthesis
fixes, and the outline is locked at RTL freeze.

========================= ====================== =============================================
Item                      Figure                 Basis
========================= ====================== =============================================
Macro area                14,252 um2             7 x 16.72 x 42.0 + 6 x 33.25 x 46.8
Standard-cell area        about 6,200 um2        about 7,000 scan flops at 0.36 um2 (2,550)
                                                 and about 41,000 other cells at an average
                                                 of 0.09 um2 (3,690)
Core area at 50%          about 40,900 um2       (14,252 + 6,200) / 0.50
Core at 3:2               about 250 x 165 um     247.7 x 165.1, rounded
Die                       about 254 x 169 um     core and a 2.16 um margin on each side
Tallest macro column      140.4 um               three rule SRAMs of 46.8 um
========================= ====================== =============================================

6.2 Columns
-----------

Data enters on the west and leaves on the east, and the macro columns follow
it. The regions, west to east, are given in the following table. Widths are
estimates for the 250 um core. The floorplan script sets the channel widths
from the cell area of each region in the synthesized netlist, with at least
12.6 um each, and the band's width is then checked against the global-route
congestion map of the first placement.

========================== ============ =============== =================================================
Region                     Width (um)   x (um)          Content
========================== ============ =============== =================================================
Ingress channel            35.0         0 to 35.0       key and configuration pins, key register and its
                                                        gate, decoder, control register, port and
                                                        protocol translators, source trie logic
Source trie column         16.7         35.0 to 51.7    three 256 x 64 SRAMs, R0, pins facing the
                                                        source trie logic
Halos between trie columns 4.3          51.7 to 56.0    halos only
Destination trie column    16.7         56.0 to 72.8    three 256 x 64 SRAMs, MY, pins east
Destination channel        20.0         72.8 to 92.8    destination trie logic, codes, bucket address
West rule column           33.3         92.8 to 126.0   rule SRAMs 0 to 2 (candidates 0 to 11), MY, pins
                                                        facing the band
Comparator band            45.0         126.0 to 171.0  staging register, rule data registers, 24
                                                        comparators in candidate order beside their SRAM
                                                        quarters, priority tree to P12
East rule column           33.3         171.0 to 204.3  rule SRAMs 3 to 5 (candidates 12 to 23), R0, pins
                                                        facing the band
Crossing channel           14.5         204.3 to 218.8  repeaters of the winner, action SRAM inputs
Action SRAM                16.7         218.8 to 235.5  one 256 x 64 SRAM, R0, centred vertically
Egress channel             14.5         235.5 to 250.0  result register, result pins
========================== ============ =============== =================================================

The macros of a column are stacked with equal gaps above, between and below
them. In the trie columns 126.0 um of SRAM leave 39.0 um of gaps, and in the
rule columns 140.4 um leave 24.6 um (estimates).

The two rule columns face one band, so the 1,536 read bits, the 256-bit
write bus to the six rule SRAMs and the bucket address meet in one region
between two pin edges of 140.4 um. The band and the gaps between stacked
SRAMs are where routing congests first.

6.3 Halos, blockages and density
--------------------------------

Each macro has a 2.16 um halo on all sides, on the row and track grid. The
gaps between stacked SRAMs carry soft placement blockages, so that cells go
there only when the placer must put them there. The band's cell density is
capped at 40%, below the placer's target density, so that the placer cannot
pack cells against the SRAM pin edges. The planned content of the band is
about 1,500 um2 in 7,425 um2 (20%, estimate), so the cap leaves room for hold
buffers on the SRAM inputs and for the ECO's cells beside the comparators.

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
M8    horizontal mesh                  1.6         10.8
M9    vertical   mesh, feed points     1.6         10.8
===== ========== ===================== =========== =====================

Over each macro the M5 straps connect to its M4 supply bars. Over the band
the M5 straps are placed at twice the pitch to free tracks for the rule
SRAMs' buses, which the band's low current allows (estimate, confirmed by
the first grid run).

7.2 Feed points
---------------

The block is fed from the chip's bumps directly above it, at points on its
M9 straps, and not over the strap ends. This specification takes the
chip's bump grid to be 40 um for each rail, square, with pads of 16 um. VDD
bumps lie at (20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j)
um from the lower left corner of the core. The estimated core holds 24 of
each. The M9 straps of each net lie 10.8 um apart, so each pad covers at
least one strap of its net. Sign-off is given one source for each pad,
on the strap of its net nearest the pad's centre.

7.3 Drop budget
---------------

The static drop must stay within 3% of the supply on each rail. The grid is
designed for 18.9 mV, which is 3% of the 0.63 V supply at SS. Sign-off
measures static drop at the typical corner by default, where 3% of 0.70 V is
21.0 mV, so the design figure is the stricter one. The loads are given in
the following table. The SRAM figures are the estimates of the requirements,
and the standard-cell figure is an allowance until the workload run measures
it.

============================== ========== ====================
Load                           Power      Current at 0.63 V
============================== ========== ====================
Six rule SRAMs, 3.0 mW each    18.0 mW    28.6 mA
Seven other SRAMs, 1.5 mW each 10.5 mW    16.7 mA
Standard cells (allowance)     15.0 mW    23.8 mA
Total                          43.5 mW    69.0 mA
============================== ========== ====================

Spread over 24 feed points, 69.0 mA is about 2.9 mA a point. A rule SRAM
draws 4.8 mA over an area of about one 40 um tile, so the points over the
rule columns carry about twice the average. The 18.9 mV is allotted as 6 mV
to the M8 and M9 mesh and its vias, 6 mV to M7 down to M5, and 6.9 mV to the
rails and the SRAM supply connections. Any drop above the M9 feed points, in
the bumps and the chip's redistribution, is outside this budget. The drop has
not been measured yet.

8 Sizes and margins
===================

8.1 Cells and area
------------------

The register count is estimated by group in section 4.2 at about 7,000
flops, all of them scan flops. Of the 48,000 planned cells, about 41,000 are
then logic, buffers and clock cells. Section 6.1 derives the area from these
counts. The first synthesis sets the real count, from which ``CANDIDATES``
is chosen (section 11) and the outline is fixed.

8.2 Stage budgets
-----------------

Each stage has 909 ps, less 27 ps of setup uncertainty, the capture setup and
the 5% derates. The budgets assume LVT scan flops at SS (SDFHx1, clock to
output about 75 ps, setup about 22 ps), an ICG enable setup of about 45 ps,
and about 6 ps of derate on the part of the clock tree that launch and
capture do not share. Each budget is the cell and wire delay, before derate,
that fits between launch and capture. The SRAM clocks arrive 50 ps early
(section 8.3). The budgets are given in the following table. Rows that
involve an SRAM rest on its typical-only view and are estimates.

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
30 ps of that mean.

8.3 SRAM clocks and hold
------------------------

Each of the 2,102 SRAM inputs needs 55 ps of hold (50 ps from the view, with
the 10% derate) and 8 ps of uncertainty after the SRAM's clock edge, at all
corners. FF binds, where the earliest data from a register arrives about
30 ps after its clock (32 ps for SDFHx1, less 5%). With the SRAM clocks at
the register arrival each input would be about 33 ps short. That is three
hold buffers of about 12 ps each, some 6,300 cells or 13% of the design.

The SRAM clock pins are therefore placed on the register tree about 50 ps
early. The offset must be at least 33 ps for this hold and at most about
178 ps for hold at the registers after the SRAMs (196 ps of early clock to
output, less 8 ps and the flop's hold). Its size is taken from the
register-to-SRAM budgets and given to the SRAM-to-register budgets of
section 8.2. It is chosen at clock tree synthesis and measured. These
figures rest on the typical-only SRAM views and are estimates.

8.4 ECO reserve
---------------

The base keeps 50 ps of setup slack at SS on all paths from the rule data
registers through the comparators into C10, for the ECO's gate. It also
keeps the band's density cap of section 6.3, so that the ECO's cells find
sites beside the comparators.

8.5 Threshold voltages
----------------------

SLVT cells are at most 28% of all cells, and LVT is free. The flops and clock
buffers are LVT, as the budgets of section 8.2 assume.

9 Power
=======

Standard-cell power with the clock running and no keys must be at most 15%
of that at one key a cycle. Both figures come from testbench activity on the
final netlist with extracted parasitics. The workload run sends one lookup a
cycle, and the idle run keeps ``key_valid`` low with reset released.
Neither has been measured yet.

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

This section describes a planned change. Non-first IP fragments carry no
port numbers, and one customer requires that they never match a rule with
non-wildcard port fields. The base revision goes without this rule until the
customer approves its semantics, and both revisions are delivered. The
change is a functional ECO on the routed base database, delivered as
``pce_eco``.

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
change lookups that are ahead of the write (DR-6). The gates, about 100 in
all, go between each comparator's match and the first tree level. The flop
joins the C10 clock leaf and the scan chain that passes it.

The base reserves bit 3, which reads as zero, ORs reset into the C10 leaf's
gate enable, keeps 50 ps of setup slack on the match path and leaves room in
the band (section 8.4). Macros, pins, the clock tree and the power grid are
frozen, and at most 400 cells are added or moved. The ECO is a script on the
routed base database, and its RTL and test changes are a patch applied to a
copy, so that the base still rebuilds unchanged. Its sign-off uses the same
limits with a table of what is frozen.

11 Sizing parameter
===================

``CANDIDATES`` in the package sets the rules per bucket in steps of four,
one rule SRAM a step. 24 is planned. It is set once, from the first
synthesis, to the value among 16, 20 and 24 whose placed cell count comes
nearest 48,000. The customer also accepts 28, but it does not fit (DR-9).

The candidates are given in the following table, with estimates of about
1,500 cells and 225 um2 of cell area (320 flops and about 1,200 other cells)
for each step of four.

========== ====== ======== ============ =========== ============== ================ ======
Candidates Rules  Rule     Rule columns Macro area  Cells          Core at 3:2, 50% Fits
                  SRAMs    (um)         (um2)                      (um)
========== ====== ======== ============ =========== ============== ================ ======
16         1,024  4        93.6, 93.6   11,140      about 45,000   225 x 150        yes
20         1,280  5        140.4, 93.6  12,696      about 46,500   237 x 158        yes
24         1,536  6        140.4, 140.4 14,252      about 48,000   248 x 165        yes
28         1,792  7        187.2, 140.4 15,808      about 49,500   258 x 172        no
========== ====== ======== ============ =========== ============== ================ ======

With 28 candidates the west rule column holds four SRAMs, 187.2 um tall,
against a core height of about 172 um, so 28 would need a new floorplan and
review. A value other than 24 changes the candidate range of the interface
specification (sections 4 and 5.5) and the rule columns, which hold three
and two SRAMs for 20 and two and two for 16.
