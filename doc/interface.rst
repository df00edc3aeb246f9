.. ==========================================================================
.. interface.rst : ports, formats and ordering rules of the slice
.. ==========================================================================

=======================================
Cootehill-PCE interface specification
=======================================

1 Overview
==========

Cootehill-PCE accepts one 128-bit key or configuration packet per clock
cycle on ``key_data`` and returns one 64-bit result per accepted lookup or
configuration read on ``res_data``, exactly 14 cycles after the edge that
sampled the packet. There is no backpressure. Results leave in key order.

Every behaviour in this document is defined at the ports. A lookup behaves
as if all earlier packets, in key order, had completed and no later one had
started, with the exceptions of rule-row staging (section 6.4), trie-row
staging in ``pce_wt`` (section 9) and reset (section 8).

Edges are rising edges of ``clk``. "Edge e samples X" means X is the value
of the input just before edge e. "Presented after edge e" means the output
holds the value from just after edge e until edge e+1.

2 Ports
=======

The ports are listed in the table below.

================ ===== ======= ===============================================
Port             Dir   Width   Description
================ ===== ======= ===============================================
``clk``          in    1       Core clock, 909 ps (functional), 10 ns (shift)
``rst_n``        in    1       Synchronous reset, active low
``key_valid``    in    1       Key or configuration packet present
``key_data``     in    128     Key or configuration packet
``res_valid``    out   1       Result present
``res_data``     out   64      Lookup result or configuration read data
``scan_en``      in    1       Scan shift enable; must be 0 in functional mode
``scan_in``      in    8       Scan chain inputs
``scan_out``     out   8       Scan chain outputs
================ ===== ======= ===============================================

``key_data`` is ignored in a cycle whose ``key_valid`` is low. The slice has
no handshake: the sender keeps ``key_valid`` low while the slice does not
accept packets (section 8).

3 Packets on the key bus
========================

Bit 127 of ``key_data`` selects the kind of packet: 0 for a lookup key and 1
for a configuration packet.

3.1 Lookup key
--------------

The lookup key fields are given in the following table.

=========== =====================================================
Bits        Field
=========== =====================================================
31:0        Source IPv4 address
63:32       Destination IPv4 address
79:64       Source port
95:80       Destination port
103:96      Protocol
104         Fragment flag (non-first IP fragment)
126:105     Packet tag bits 21:0, ignored by the lookup
127         0
=========== =====================================================

3.2 Configuration packet
------------------------

A configuration packet reads or writes one entry of one table. Its fields
are given in the following table.

=========== =====================================================
Bits        Field
=========== =====================================================
63:0        Write data (ignored by a read)
75:64       Entry index
79:76       Table number (section 4)
80          1 for a write, 0 for a read
81          Read half: 0 returns entry bits 31:0, 1 returns
            bits 63:32 (ignored by a write)
126:82      Reserved, must be zero
127         1
=========== =====================================================

A configuration packet with any reserved bit set is malformed. It is
discarded: it changes no state, including the rule staging register, and
returns no result.

In ``pce_wt``, bit 82 is not reserved on tables 1 to 6: it selects the
high half of a 128-bit trie row, and with bit 81 the quarter that a read
returns (section 9).

A write to an undefined table number, or to an entry index beyond the size
of its table, changes no state and returns no result. A read of either
returns a read result (section 6.2) whose entry bits are zero.

4 Tables
========

The tables and their numbers are given in the following table. Every table
entry is 64 bits wide on the key bus. Bits that a flop table does not store
read as zero.

====== ============================ ======= =========== ==================
Number Table                        Entries Storage     Entry format
====== ============================ ======= =========== ==================
0      Control register             1       flops       section 5.1
1      Source trie level 1          256     SRAM        section 5.2
2      Source trie level 2          256     SRAM        section 5.2
3      Source trie level 3          256     SRAM        section 5.2
4      Destination trie level 1     256     SRAM        section 5.2
5      Destination trie level 2     256     SRAM        section 5.2
6      Destination trie level 3     256     SRAM        section 5.2
7      Source port ranges           24      flops       section 5.3
8      Destination port ranges      24      flops       section 5.3
9      Protocol codes               8       flops       section 5.4
10     Rules                        2048    SRAM        section 5.5
11     Actions                      256     SRAM        section 5.6
12-15  Undefined                    0       none        reads zero
====== ============================ ======= =========== ==================

The rule table is addressed as ``{bucket[5:0], candidate[4:0]}``. Only
candidates 0 to 23 exist; entry indices with a candidate of 24 to 31 are
beyond the table. In the 16-candidate derivative ``pce_c16`` only
candidates 0 to 15 exist, and entry indices with a candidate of 16 to 31
are beyond the table. In the 28-candidate derivative ``pce_c28``
candidates 0 to 27 exist, and entry indices with a candidate of 28 to 31
are beyond the table. A write to an entry beyond the rule table changes no
state, the rule staging register included, and a read of one returns zero
entry bits.

SRAM contents and flop tables are not cleared by reset and are unknown
after power-up. Software writes every table entry that lookups can reach
before it sends lookups.

5 Entry formats
===============

5.1 Control register
--------------------

The control register fields are given in the following table. It resets
to zero.

====== ================= ===================================================
Bits   Field             Meaning
====== ================= ===================================================
0      ``bank``          Active bank: trie level 1 half, port and protocol
                         codeword set
1      ``update_mask``   1: rules with the update bit set may match
2      ``replace_mask``  1: rules with the replace bit set may match
3      ``frag_rule``     Fragment rule (section 5.5). Reads 0 and ignores
                         writes in the base revision ``pce``; written and
                         read like bits 2:0 in ``pce_eco``, ``pce_c16``,
                         ``pce_lp``, ``pce_c28`` and ``pce_wt``
63:4   reserved          Reads 0, writes ignored
====== ================= ===================================================

5.2 Trie entries
----------------

Each address translator walks up to three levels. Bits 63:62 of an entry
give its kind: ``00`` empty, ``01`` node, ``10`` leaf, ``11`` treated as
empty.

A node entry is laid out as follows.

======= =========== ========================================================
Bits    Field       Meaning
======= =========== ========================================================
11:0    code        Code value of the longest prefix matched so far
19:12   base        Child base in the next level
23:20   stride      Number of address bits added to the base (0 to 8;
                    9 to 15 act as 8)
28:24   shift       Right shift of the address before the stride bits are
                    taken
33:29   guard shift Right shift of the address before the guard compare
38:34   guard       Guard length (0 to 23; 24 to 31 act as 23)
        length
61:39   guard       Guard bits compared with the address
63:62   ``01``
======= =========== ========================================================

A leaf entry is laid out as follows.

======= =========== ========================================================
Bits    Field       Meaning
======= =========== ========================================================
23:0    tail        Tail bits compared with the address
28:24   shift       Right shift of the address before the tail compare
33:29   length      Tail length (0 to 24; 25 to 31 act as 24)
45:34   hit code    Code value when the tail matches
57:46   miss code   Code value when only the outer tail bits match
61:58   outer       Number of upper tail bits that select the miss code
                    (0 to 15; values above the tail length act as it)
63:62   ``10``
======= =========== ========================================================

The walk for address ``A`` (32 bits) with bank ``b`` is:

1. Set ``code = 0``. Read level 1 at index ``{b, A[31:25]}``.
2. At each level, by the entry's kind:

   - empty: the walk ends; ``code`` keeps its value.
   - node: ``code`` takes the entry's code. With ``g = min(guard length,
     23)``, the walk ends if
     ``((A >> guard shift) ^ guard) & ((1 << g) - 1)`` is not zero. Guard
     bits that lie above address bit 31 are compared with zeros. Otherwise,
     at levels 1 and 2, the next level is read at index
     ``(base + ((A >> shift) & ((1 << min(stride, 8)) - 1))) mod 256``.
     At level 3 the walk ends.
   - leaf: with ``n = min(length, 24)``, ``k = min(outer, n)`` and
     ``d = ((A >> shift) ^ tail) & ((1 << n) - 1)``, ``code`` takes the
     hit code if ``d == 0``, else the miss code if ``(d >> (n - k)) == 0``,
     else it keeps its value. The walk ends.

The guard lets a node skip address bits that every prefix below it
shares, and checks them, so that the next level can index bits further
down. A node pointer that selects low bits with ``shift`` without a guard
leaves the skipped bits unchecked until a leaf tail covers them.

A leaf therefore tells three sets of addresses apart: the tail (a host,
say), the outer part of the tail (the network that holds the host) and
the rest, which keeps the code of the parent node. With ``outer = 0`` every
address that misses the tail takes the miss code. For example, a level-3
leaf reached through the index bits 31:9 of 192.168.1.10 with
``shift = 0``, ``length = 9``, ``outer = 1`` and the tail ``1_0000_1010``
gives the code of 192.168.1.10/32 to that host, the code of
192.168.1.0/24 to the other addresses with bit 8 set, and the parent's
code to those with bit 8 clear.

3. The walk's result is the 12-bit ``code``.

Levels 2 and 3 are node pools addressed only through a parent node, so
their entries are not banked. Level 1 is split by its index bit 7 into two
banks of 128 entries.

The source translator walks ``key_data[31:0]`` through tables 1 to 3 and
gives the source code. The destination translator walks ``key_data[63:32]``
through tables 4 to 6 and gives the destination code.

5.3 Port range entries
----------------------

A port range entry is laid out as follows.

======= =========== ========================================================
Bits    Field       Meaning
======= =========== ========================================================
15:0    low         Lowest port of the range
31:16   high        Highest port of the range
38:32   code 0      7-bit code value used when ``bank`` is 0
45:39   code 1      7-bit code value used when ``bank`` is 1
46      valid       The entry takes part in lookups
63:47   reserved    Reads 0
======= =========== ========================================================

The port code is the code of the valid entry with the lowest index whose
range holds the port (``low <= port <= high``), or 0 when no valid entry
holds it. Software stores nested ranges inner first. The source port
(``key_data[79:64]``) uses table 7 and the destination port
(``key_data[95:80]``) table 8.

5.4 Protocol entries
--------------------

A protocol entry is laid out as follows.

======= =========== ========================================================
Bits    Field       Meaning
======= =========== ========================================================
7:0     protocol    Protocol number
11:8    code 0      4-bit code value used when ``bank`` is 0
15:12   code 1      4-bit code value used when ``bank`` is 1
16      valid       The entry takes part in lookups
63:17   reserved    Reads 0
======= =========== ========================================================

The protocol code is the code of the valid entry with the lowest index
whose protocol equals ``key_data[103:96]``, or 0 when none does.

5.5 Rule entries
----------------

A rule is 64 bits. Each match field holds a codeword in marker form: the
codeword's bits from the top, then a 1 (the marker), then zeros. A field of
w+1 bits holds a codeword of up to w bits, and the codeword's length is the
number of bits above the marker. A field of all zeros has no marker and
never matches, so an all-zero rule is an empty candidate slot.

======= =========== ===== ==================================================
Bits    Field       Width Codeword compared with
======= =========== ===== ==================================================
12:0    source      13    12-bit source code
25:13   destination 13    12-bit destination code
33:26   src port    8     7-bit source port code
41:34   dst port    8     7-bit destination port code
46:42   protocol    5     4-bit protocol code
53:47   priority    7     Larger wins
61:54   action      8     Index into the action table
62      update      1     The paper's update bit ``u``
63      replace     1     The paper's replace bit ``r``
======= =========== ===== ==================================================

A field ``f`` of width w+1 with its marker at bit position ``p`` matches a
w-bit code ``c`` when ``f[w:p+1] == c[w-1:p]``; a field whose marker is at
bit w (codeword length zero, a wildcard) matches every code. For example,
the port field ``1000_0000`` is a wildcard and ``0110_0000`` matches every
port code whose top two bits are ``01``.

A candidate matches a lookup when all five fields match its codes and
``(update == 0 or update_mask == 1)`` and
``(replace == 0 or replace_mask == 1)``, with the masks from the control
register value that the lookup sampled.

In the ``pce_eco`` revision, in ``pce_c16``, in ``pce_lp``, in ``pce_c28``
and in ``pce_wt`` a candidate also needs
``frag_rule == 0 or fragment == 0 or (src port == 1000_0000 and dst port
== 1000_0000)``, with ``fragment`` the key's bit 104 and ``frag_rule`` the
control register's bit 3 as written by the last control write ahead of the
lookup in key order. A port field of all zeros never matches, so only the
bare marker counts as a wildcard here.

The bucket of a lookup is bits 11:6 of its destination code. The lookup
compares the 24 candidates of its bucket, the 16 of ``pce_c16`` or the 28
of ``pce_c28``. The winner is the matching
candidate with the largest priority; among equal priorities the lowest
candidate number wins.

5.6 Action entries
------------------

An action entry holds 64 bits. A lookup returns bits 50:0 of the entry
named by the winner's action index, or of entry 0 (the default action) when
no candidate matches. Bits 63:51 are stored and read back only.

6 Results
=========

6.1 Lookup result
-----------------

A lookup result is laid out as follows.

======= ==================================================================
Bits    Field
======= ==================================================================
63      Hit: some candidate matched
62      Fragment flag of the key (``key_data[104]``)
61:51   Rule index ``{bucket[5:0], candidate[4:0]}`` of the winner; zero on
        a miss
50:0    Bits 50:0 of the action entry
======= ==================================================================

6.2 Configuration results
-------------------------

A configuration read returns one half of the addressed 64-bit entry, as
the read half bit of the packet selects, with ``res_valid`` high. The read
result is laid out as follows, so that a receiver of results can tell it
from a lookup result by the hit bit and the candidate field alone.

======= ==================================================================
Bits    Field
======= ==================================================================
63      0 (no hit)
62      0
61:56   0
55:51   31, the read code (no lookup result carries it)
50:32   0
31:0    Entry bits 31:0 (read half 0) or 63:32 (read half 1)
======= ==================================================================

A lookup result carries a candidate of 0 to 23 (0 to 15 in ``pce_c16``,
0 to 27 in ``pce_c28``) on a hit and 0 on a miss,
so the read code 31 never appears in one. Software reads a whole entry with
two reads. A configuration write returns no result: ``res_valid`` stays
low in its slot.

6.3 Latency
-----------

The result of a packet accepted at edge e is presented after edge e+14.
``res_valid`` is low after every edge whose slot carries no result. The
latency is the same for lookups and configuration reads, so the sender
knows which result slots hold read data.

While ``res_valid`` is low, ``res_data`` keeps the value of the last result
presented, also through a reset. It is unknown from power-up until the
first result.

6.4 Ordering between packets
----------------------------

Each table is read and written by packets in key order. The outcome of
every pair of packets that meet on one table is given in the following
table.

=========================================== =================================
Case                                        Outcome
=========================================== =================================
Lookup after a write of any entry it uses   Sees the new entry
Lookup before a write                       Sees the old entry
Read after a write of the same entry        Returns the new entry
Two writes of one entry                     The later one stays
Control write between two lookups           The first lookup uses the old
                                            bank, masks and fragment rule
                                            throughout, the second the new
                                            ones throughout
Rule quarter write, row not complete        Lookups and reads see the old row
Rule quarter write completing the row       Lookups and reads after it see
                                            the whole new row
=========================================== =================================

The rule SRAM rows have no write mask, so rule writes gather in one staging
register. The staging register holds a row address (SRAM and bucket), four
quarters and a mask of the quarters received. A rule write for candidate
``c`` of bucket ``k`` addresses SRAM ``c / 4``, row ``k``, quarter ``c mod
4``:

- If the staging register holds quarters of another row, or none, it
  restarts with this quarter alone; quarters of the other row are
  discarded.
- If it holds quarters of the same row, this quarter is stored, replacing
  an earlier write of the same quarter.
- When all four quarters of the row have been received, the row is written
  to the SRAM and the staging register empties.

Only rule writes and reset change the staging register. A rule read
returns the quarter from the SRAM, never from the staging register. Reset
empties the staging register.

7 Hitless table changes
=======================

A change follows the update procedure of Pao, Li and Zhou, "Efficient
packet classification using TCAMs", section 3.2.

1. Write the new trie level 1 entries, port codes and protocol codes into
   the inactive bank, and new level 2 and 3 nodes into free entries. No
   lookup reads them yet. Write new actions into action entries that no
   live rule names (never entry 0, which every miss reads).
2. Write the control register with ``update_mask = 1``. Set the update bit
   of every rule to be changed, and write their new copies, with the
   replace bit set, into spare candidates of the same bucket. Every
   control write of the change keeps ``frag_rule`` as it is.
3. Write the control register with ``bank`` flipped, ``update_mask = 0``
   and ``replace_mask = 1``. From the next lookup on, the new codes and the
   new rule copies are used together.
4. Move the new copies into the old candidates with both bits clear, clear
   the spare candidates and write the control register with both masks
   zero.

Every lookup uses either the old tables and old rules, or the new tables
and new rules, throughout. During step 4 a moved rule and its copy can both
match with the same priority and action, so the rule index of a result may
name either of them.

Software keeps the top six bits of a recoded destination code unchanged,
so that a rule and its copy lie in the same bucket. A bucket that a change
touches must hold as many spare candidates as it has changed rules.
Neither the old nor the new version of a changed rule may share its
priority with another rule of its bucket that can match a key that it
matches, because a copy meets ties at its spare candidate's number.

Only the codes of port range and protocol entries are banked, not their
bounds, protocol numbers or valid bits. An entry written in step 1 must
therefore carry, in the active bank's code field, the code that its ports
or protocol already get, so that lookups before the flip are unchanged. A
new nested range needs a free entry at a lower index than the range that
encloses it.

A range or protocol that a change removes keeps its entry valid through the
flip. In step 1 its inactive code field takes the code of the range that
encloses it, or 0 for a protocol or a range that no other range holds, and
the entry is written invalid after the flip.

8 Reset
=======

``rst_n`` is sampled on rising edges. Let edge E be the first edge that
samples ``rst_n`` low and edge E+n-1 the last, so that E+n is the first
edge that samples it high again (n is at least 1).

- A packet is accepted at edge e only if ``key_valid`` and ``rst_n`` are
  both high at e and ``rst_n`` was also high at edges e-1, e-2 and e-3.
  The first packet after reset can therefore be accepted at edge E+n+3.
- Packets accepted at or before edge E-12 return their results normally,
  after edges up to E+2, and their table writes take effect.
- Packets accepted at edges E-11 to E-1 return no result. Whether their
  table writes take effect is not defined. A rule write among them reaches
  the rule staging register, if at all, before reset empties it.
- ``res_valid`` is low after every edge from E+3 to E+n+16.
- Reset clears the control register (bank 0, both masks 0, and
  ``frag_rule`` 0 in ``pce_eco``, ``pce_c16``, ``pce_lp``, ``pce_c28`` and
  ``pce_wt``) and empties the rule staging register. It does not change
  SRAM contents or flop tables.

After power-up, outputs are unknown until rst_n has been held low for at
least four edges. They are defined from the edge E+3 on, but for
``res_data``, which is defined from the first result (section 6.3).

9 Wide trie rows
================

In the wide-trie derivative ``pce_wt`` each row of tables 1 to 6 holds
128 bits. Every other table, the ports, the packets, the results, the
latency and the ordering of sections 6.3 and 6.4 are those of ``pce_lp``.
The low half of a row (bits 63:0) is the entry of section 5.2, field for
field. The high half (bits 127:64) extends it only when its bit 63, the
enable bit ``e``, is set, so a row whose high half is zero gives exactly
the entry of section 5.2. Traffic that writes only low halves therefore
returns ``pce_lp``'s results in the same slots.

9.1 Row writes and reads
------------------------

On tables 1 to 6, bit 82 of a configuration packet selects the high half.
On every other table a packet with bit 82 set is malformed (section 3.2).
Each trie level has a 64-bit staging register of its own.

=========================== ===============================================
Packet on table 1 to 6      Effect
=========================== ===============================================
Write, bit 82 set           The data goes into the level's staging
                            register. No SRAM row changes.
Write, bit 82 clear         The row is written whole: the staging
                            register's content as the high half and the
                            data as the low half. The staging register
                            is then cleared.
Read                        Returns the quarter of the row that bits 82
                            and 81 select (table below). The staging
                            register is unchanged.
=========================== ===============================================

The quarters are selected as given in the following table.

=========== ========== ===================
Bit 82      Bit 81     Row bits returned
=========== ========== ===================
0           0          31:0
0           1          63:32
1           0          95:64
1           1          127:96
=========== ========== ===================

A staging register is loaded and cleared only by writes to its own table,
so a high half waits for the next low-half write to the same table,
whatever packets come between. A write to an index beyond 255 changes no
state, staging registers included. The outcome of the other cases is given
in the following table.

=========================================== ===============================
Case                                        Outcome
=========================================== ===============================
Two high-half writes, then a low-half write The later high half is written
Low-half write with nothing staged          High half written as zero
High-half write, then a read of that row    The read returns the SRAM's
                                            row, without the staged half
High-half write, then a lookup              The lookup uses the SRAM's row
                                            whole, old high half included
High-half write, then reset                 The staged half is discarded;
                                            the next low-half write writes
                                            a zero high half
High and low half for different levels in   Each row takes its own high
consecutive slots                           half
=========================================== ===============================

A row changes at one edge, so a lookup sees either the old row or the new
row whole, and the hitless procedure of section 7 applies to wide rows as
it does to 64-bit entries. Reset clears all six staging registers, as the
rule staging register (section 8). A high-half write accepted at edges
E-11 to E-1 may or may not load its staging register before reset clears
it.

9.2 High half of a node
-----------------------

At levels 1 and 2 a node's high half gives the node its own guard-miss
code and a second guard. Its layout is given in the following table; bit
positions are those of the high half.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
11:0    miss code    Code when the low half's guard fails
23:12   second miss  Code when the low half's guard holds and the second
        code         guard fails
28:24   reserved     Written 0
33:29   second guard Right shift of the address before the second guard
        shift        compare
38:34   second guard Second guard length (0 to 23; 24 to 31 act as 23)
        length
61:39   second guard Bits compared with the shifted address
62      reserved     Written 0
63      ``e``        1: the high half is used
======= ============ ======================================================

With ``e`` set, the low half's code is passed to the children only. A node
at level 3 ignores its high half.

9.3 High half of a leaf
-----------------------

A leaf's high half holds a second tail (mode 0) or two short tails that
share one shift and length (mode 1). Bit 62 selects the mode. Their
layouts are given in the following table.

======= ================ ================ =================================
Bits    Mode 0           Mode 1           Meaning
======= ================ ================ =================================
11:0    second tail      short tail 1     Bits compared with the shifted
        bits 11:0                         address
23:12   second tail      short tail 2
        bits 23:12
28:24   second shift     shared shift     Right shift of the address
33:29   second length    shared length    Mode 0: 0 to 24 (above act as
                                          24). Mode 1: 0 to 12 (above act
                                          as 12)
45:34   code a           code a           Code on a second tail or short
                                          tail 1 match
57:46   code b           code b           Mode 0: code when only the outer
                                          bits of the second tail match.
                                          Mode 1: code on a short tail 2
                                          match
61:58   second outer     reserved         Mode 0: upper bits of the second
                                          tail that select code b
62      0                1                Mode
63      ``e``            ``e``            1: the high half is used
======= ================ ================ =================================

9.4 Walk
--------

The walk of section 5.2 changes as follows when a row's ``e`` is set.
``mask(n)`` is ``(1 << n) - 1``.

- Node at level 1 or 2: if the low half's guard fails, ``code`` takes the
  high half's miss code and the walk ends. Otherwise, with
  ``g2 = min(second guard length, 23)``, if
  ``((A >> second guard shift) ^ second guard) & mask(g2)`` is not zero,
  ``code`` takes the second miss code and the walk ends. Otherwise
  ``code`` takes the low half's code and the walk goes on as in section
  5.2.
- Leaf: the low half's tail gives match ``h1`` and its outer bits ``o1``,
  as in section 5.2. In mode 0 the second tail gives ``ma`` and its outer
  bits ``mb`` in the same way, with the second shift, length and outer. In
  mode 1, with ``x = A >> shared shift`` and ``n = min(shared length,
  12)``, ``ma`` is ``((x ^ short tail 1) & mask(n)) == 0`` and ``mb`` the
  same with short tail 2. ``code`` takes the first that applies of: the
  hit code on ``h1``, code a on ``ma``, code b on ``mb``, the miss code on
  ``o1``. Otherwise it keeps its value. The walk ends.

With ``e`` clear, and for empty rows whatever their high half holds, the
walk is that of section 5.2.
