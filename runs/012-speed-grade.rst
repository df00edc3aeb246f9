.. ==========================================================================
.. 012-speed-grade.rst : trials of the 1.2 GHz grade and its freeze
.. ==========================================================================

=========================================
G1 to G4, GE1 to GE5 The 1.2 GHz grade
=========================================

1 First trial
=============

Release 2.0 closes the slice at 833 ps as the speed grade ``pce_g12``, on
the 1.1 outline, macros and pins (Cootehill-PCE specification, section 12).
The first trial, G1, synthesized the grade at 833 ps and took it through
global routing with every 1.1 flow setting, the 1.1 spare set included. It
ran on scripts that were committed as 137a564 with the grade's own spare
set. The setup paths after the global route's repair, at the slow corner
with the global route's parasitics and the flow's constraints, are given by
class in the following table (``grt_path_classes.txt``), for every endpoint
under 50 ps.

============ ========= ========= ===================================================
Class        Endpoints Worst ps  Worst path
============ ========= ========= ===================================================
ports        67        +34.6     ``scan_en`` to a trie slot's clock gate test enable
match        12        +39.0     rule row register to ``u_priority.g_level1[10]``
SRAM output  0         none
read-back    0         none
key to T1    1         +47.5     ``u_ingress.key[66]`` to ``u_slot_t1.config_out[8]``
trie         16        +32.1     level 0 field address to level 1 read code
tree         3         +42.5     ``g_level1[4]`` priority to ``g_level3[1]`` action
rule SRAM    0         none
other        0         none
============ ========= ========= ===================================================

The port paths are the scan enable into the clock gates' test enables,
which the flow's constraints leave free and sign-off's functional mode
holds at 0. The global route had no overflow (its fullest cell 101% of what
detailed routing can fill, 452,385 um of wire). Routed, G1 reached +33.5 ps
of setup at SS and +12.7 ps of hold at FF, with 27,755 cells and 12.9%
SLVT. The flow's repair had taken the 76 ps of the shorter period by
threshold swaps and sizing alone, and every class met with margin. No RTL
change was needed, and none was made.

What the trial did not show is the reserve that the metal-only revision
spends. G2 (137a564) is G1 with the grade's own spare set, which the grade's
mapping gives a different C10 cluster (four NAND2, four NOR2, five
inverters and two AOI21 in place of five NAND2, seven NOR2, two inverters
and one OAI21). G2 reached +28.8 ps at SS, +9.4 ps of hold and +52.7 ps
through the match nets. Its trial revision GE1 missed by 251 ps:

::

  u_slot_r9.config_out[78]$_DFF_P_/QN      357.7
  spare_decode18_nand2_5/Y                 707.2
  spare_c10_aoi21_1/Y                      977.9
  spare_decode7_inv_1/Y                   1166.5
  spare_c10_aoi21_0/Y                     1223.3
  spare_c10_flop_0/D   required 972.1   slack -251.2

The C10 write decode's two AOI21 cells had their only spares in the C10
cluster, 100 um from where the rest of the decode took its spares along the
decode clusters, so the path crossed the comparator band twice. The
read-back register ``u_slot_c10.config_out[3]`` missed by 22.7 ps and the
worst match net by 1.2 ps, where the gate pairs cost 40 to 59 ps against 25
to 48 ps on the 1.1 base.

2 Fixes
=======

Three changes followed, all selected by the grade alone.

- The grade's layout constraints give the first priority level's registers,
  the loads of the match nets, 50 ps and ``u_slot_c10.config_out[3]`` 60 ps
  of setup uncertainty above the 27 ps, so that the base keeps the slack
  that the revision's gate and select pairs spend (DR-23). Sign-off's
  functional constraints are unchanged.
- The spare assignment takes spares for the scarcest types first and draws
  the rest of the logic towards them (``--settle``).
- A base net whose new loads lie more than 80 um from its driver is tapped
  by a spare buffer beside the driver (``--tap-length 80``). GE2, without
  it, failed sign-off's slew check on four pins (0.340 ns against 0.32)
  of the reset leaf ``u_reset_tree.leaf[2]``, which clears the new flop
  from 145 um away.

A fourth fix followed from CI. Its provisions check failed on G3's placed
design: the decode cluster of rule SRAM 0 stood 15.4 um from its anchor (at
most 10 um). Global placement had left 557 cells over the macro columns,
where the halos and the gaps between stacked SRAMs hold no rows, and
legalization took six of that cluster's port-field registers to the far
side of the west rule column, 40 um from their loads and from the other
nine. ``flow/column_sides.tcl`` (grade only) now moves each cell left over
a column to the column's edge on the side of its nets before legalization.
In G4 it moved 195 cells, every decode cluster came within 2.7 um of its
anchor, and the global route's overflow on M6 went away. CI's spare-set
step also failed on G3, whose spare set had been mapped before the layout
constraints' reserve changed the grade's synthesized netlist. The set was
mapped again (four NAND2, five NOR2 and three inverters in the C10 cluster).

GE4, on G4 (built from the scripts of 1e8c6b2 without that option), took the spare flop that ends scan chain 7 as the new register,
and its new loads took ``scan_out[7]``'s functional path (416.5 ps outside)
to +2.1 ps. The new register now takes the other spare flop
(``--flop-off-ports``, grade only).

The trials' figures are given in the following table, from the flow's final
stage report (extracted parasitics, SS for setup, FF for hold) and the two
match-slack steps.

===== ======== ========= ========= ========= ========= ======== ===========
Trial Commit   Base      Base      Revision  Revision  Revision Base global
               setup     match     setup     match     hold FF  route
               (ps)      nets (ps) (ps)      nets (ps) (ps)     overflow
===== ======== ========= ========= ========= ========= ======== ===========
G1    none     +33.5     not run   not run   not run   not run  none
GE1   137a564  +28.8     +52.7     -251.2    -1.2      +9.4     none
GE2   none     +30.7     +101.3    +30.7     +44.1     +5.7     3 (M6)
GE3   03fa1df  +30.7     +101.3    +30.7     +46.0     +5.7     3 (M6)
GE4   none     +32.6     +85.6     +2.1      +40.7     +8.2     none
GE5   1e8c6b2  +32.6     +85.6     +18.3     +44.2     +8.2     none
===== ======== ========= ========= ========= ========= ======== ===========

G3, the base of GE2 and GE3, is the committed state of f980ea4. Its global
route left three gcell edges one track over on M6, at the band side of the
rule columns (127.7 and 161.9 um), which detailed routing cleared with no
violation. Sign-off of G3 (``signoff run signoff/pce_g12.toml``) passed
every check but the record, which had no row for the grade yet: setup
+40.6 ps at SS, hold +6.0 ps at FF, port skew 38.1 ps (at most 41.65),
static drop 2.50% (17.5 mV), 93.3 mW, SLVT 6.3%. Its idle run gave 5.4% of
the full standard-cell power (0.94 of 17.52 mW).

3 Freeze
========

The base was frozen on G4 (commit 1e8c6b2), whose trial revision GE5 meets
the freeze test at every endpoint. G4 has 27,566 cells, 5.3% SLVT, and a
global route with no overflow (its fullest cell 100%, 446,816 um of wire).
GE5's whole setup report at SS, by class, for every endpoint under 50 ps
(``make g12-eco-path-classes``), is given in the following table. Its worst
hold path at FF has +8.2 ps.

============ ========= ========= ===================================================
Class        Endpoints Worst ps  Worst path
============ ========= ========= ===================================================
ports        0         none
match        4         +44.2     ``g_sram[1].row[219]`` to ``g_level1[3]`` priority
SRAM output  0         none
read-back    45        +18.3     ``u_slot_r9.config_out[79]`` to ``u_slot_c10.config_out[50]``
key to T1    10        +39.3     ``u_ingress.key[65]`` to ``u_slot_t1.lookup_out[4]``
trie         50        +32.6     level 0 field address to level 1 read code
tree         3         +43.7     ``g_level1[8]`` priority to ``g_level3[2]`` action
rule SRAM    0         none
other        0         none
============ ========= ========= ===================================================

The worst path is the base's own read mux into the C10 configuration
field. The revision slows it by about 12 ps because ``u_slot_r9.config_out[79]``,
a bit of the table number, also feeds the new bit's write decode. The new
flop, ``spare_c10_flop_0``, has more than 50 ps.
