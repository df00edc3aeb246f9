.. ==========================================================================
.. 002-trie-capacity.rst : trie capacity run of the reference model
.. ==========================================================================

==================================
R2 Trie capacity of the model
==================================

The case generator builds both tries from prefix sets sized to the rule
capacity: 600 prefixes a field, half of them hosts, including
192.168.1.0/24 with 192.168.1.10/32. Prefixes were inserted shortest first
and kept while they fitted. The result with the first leaf format (hit or
miss code only) is given in the following table.

============= ========= ===== ===================== ========= =========
Field         Prefixes  Hosts Resolved at L1/L2/L3  L2 used   L3 used
============= ========= ===== ===================== ========= =========
source        188       8     33 / 65 / 90          152 / 256 200 / 256
destination   162       9     34 / 53 / 75          117 / 256 170 / 256
============= ========= ===== ===================== ========= =========

Two causes were found. The levels index 7 + 8 + 8 = 23 address bits, and a
leaf gave one of two codes, so a host inside a /24 to /31 network shared its
leaf with addresses outside the network (DR-14). A node of stride s also
owns a window of 2^s entries, so the 256-entry pools fill by windows rather
than by used entries (DR-15).

The leaf gained a 4-bit outer field that selects the miss code only for the
network part of its tail; other addresses keep the parent node's code. The
RTL and the model were changed together. The builder was also rewritten: a
node indexes only the address bits that tell its region's prefixes apart,
the cost of a region counts the empty entries of its windows, and prefixes
go in cheapest first. The capacity report of commit a984204 gives the
figures in the following table.

============= ========= ===== ===================== ========= =========
Field         Prefixes  Hosts Resolved at L1/L2/L3  L2 used   L3 used
============= ========= ===== ===================== ========= =========
source        361       100   18 / 130 / 213        192 / 256 230 / 256
destination   360       95    17 / 132 / 211        184 / 256 233 / 256
============= ========= ===== ===================== ========= =========

The DR-1 set (192.168.0.0/16, 192.168.1.0/24 and 192.168.1.10/32) resolves
at level 3 in both fields; the builder inserts it first, which costs about
ten other prefixes. DR-15 has no hardware fix within three 256 x 64 SRAMs a
translator, so about 360 prefixes a field of this kind is the stated
capacity.
