.. ==========================================================================
.. 021-wide-trie.rst : format study, synthesis and trial of pce_wt
.. ==========================================================================

==================================
W1 to W3 The wide-trie derivative
==================================

1 Row format
============

Release 6.0 adds ``pce_wt``, ``pce_lp`` with 128-bit trie rows
(Cootehill-PCE specification, section 16). Before any RTL the reference
model fitted three formats of the high half to the capacity sets with a
wide builder that keeps room for copies of the widest level 2 and level 3
windows (commit 613cad4, ``model/wt/gen_wt_capacity.py``). Format C, a
node's own miss code and second guard or a leaf's second tail, by the
kind of the low half, fitted most:

::

  set                                    offered  64-bit       A       B       C
  source, 600 with the DR-1 set              600     456     490     591     599
  destination, 600 with the DR-1 set         600     455     503     591     600
  10.0.0.0/8 down to two /32 (a chain)         7       5       7       7       7
  ten /24 of 10.0.0.0/8, 20 hosts each       210      89     149     210     210
  C  source, 600 with the DR-1 set        1 level 3 reserve

The one prefix that C leaves out, 19.171.74.130/32, needs a 16-entry level
3 window, after which the copy of the widest level 3 window finds no room.
Without the reserve both fields fit whole. The goal of 600 of 600 in the
source field is therefore missed by one prefix, on the one draw of the set
that was fitted.

2 Synthesis
===========

Run W1 synthesized the first sources (2b00727) with ``pce_lp``'s settings.
Synthesis gave 26,665 cells, 13 of them SRAMs, with 7,378 registers, and
estimated the worst path at -44.0 ps before any repair, from source level
1's SRAM through both guards into its walk bit. ``pce_lp``'s worst in the
same estimate is -60.7 ps, into the read code, and no path into a T7 code
register was among the derivative's worst 20. ``pce_lp``'s and
``pce_c28``'s synthesized netlists stayed equal to their releases.

3 Trial
=======

Run W2 placed the floorplan of commit d434260 on W1's netlist, built its
clock tree and routed it. The trie SRAMs then carried the 5% derate of the
standard cells, since the constraints named only the two older SRAM views.
The outline came to a die of 269.57 x 181.17 um (48,838 um2) at 49.4%
starting utilization and 50.6% placed, and the floorplan check passed 19 of
19. Its trie stack check failed on a placement with a stack swapped, one
with a level flipped, ``pce_lp``'s placement with the option and the
derivative's without it.

The global route had four overflowing edges after the first pass, one on
M4 and three on M6, and two after repair, at x 191 um and y 16.5 to
18.2 um, the band's east edge beside rule SRAM 3. The fullest cell, 98%,
was in the level channel beside source level 2's read pins. Detailed
routing left no violation, so no second arrangement was taken. The path
classes at SS after global routing:

::

  t7_code    source code        +311.1    destination code   +317.5
  trie_read  SRAM output to match bits, codes and walk bit   +51.7 or more
  child_index                   +44.6     destination level 1 to level 2
  trie_write                    +151.6 or more
  address    six rule SRAMs     +198.3 to +222.7
  gate_enable                   +90.1 or more, 13 enables
  ports      71 endpoints       +30.3     scan_en into a gate's SE

The early sign-off on W2's placement failed its constraint check:

::

  the six fakeram_256x128 instances carry 5% of derate, a typical-only view needs 10%

Commit 61fff45 makes the derate name every SRAM view. The five release
hash checks passed with it on a copy of d434260.

4 Sign-off trial
================

Run W3 built 61fff45 from synthesis to hand-off and ran the whole sign-off
with the cases of the test commit in the working copy and no planted
faults. Synthesis now gave 26,592 cells. The global route ended with no
overflow, its fullest cell 98% at the band's west edge (158.5, 135.7 um),
and detailed routing left no violation. Every check passed but
``record``, which had no row for ``pce_wt`` yet:

::

  pass setup/func/SS | 0.044302 ns (at least 0), u_ingress.key[83]$_DFF_P_/QN to u_slot_t1.lookup_out[11]$_DFF_P_/D
  pass hold/func/FF | 0.008315 ns (at least 0), u_destination_ports.g_entry[16].stored[13]$_DFF_P_/QN to u_destination_ports.g_entry[22].stored[19]$_DFF_P_/SI
  pass drop/VDD | 0.97386 % (at most 3), 6.82 mV at clkbuf_0__09758_ (178.74, 80.19)
  pass drop/VSS | 1.0649 % (at most 3), 7.45 mV at u_rule_array.g_sram[2].row[164]$_DFF_P_ (159.273, 7.56)
  pass all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 4 set aside)
  SIGNOFF FAIL pce_wt (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The surviving mutant inverted a constant in the guard mask of the
destination trie's first level, which only a guard of 19 to 22 bits
shows. The cases that were committed add length sweeps of every compare to
``leaves``, after which sign-off's mutants caught 30 of 30 and 20 of 20.

The project's own checks on W3 passed: the idle run (33.97 mW with no keys,
5.3% of the standard cells' power), the SLVT share (8.2%), the floorplan
check (19 of 19), the reset X check, the scan shift simulation of the
routed netlist (chains of 922 and 923 flops), the hand-off views (59 of
59), the SRAM clock offsets (33.4 to 48.6 ps early at FF) and the SRAM gates
(3.1 to 3.7 um from their pins). ``make leakage`` could not read the final
DEF, because it loaded only the two older SRAM views, and the power table
failed for want of it; commit bd56ac2 gives it the derivative's views,
after which both passed on W3 (0.286 mW of standard-cell leakage at SS).

The SRAM clocks are the thinnest figure. Rule SRAMs 0 and 3 hang on the
spine from the clock port's net and come 33.4 and 34.8 ps early at FF,
against at least 33. The rule columns stand 28 um further east than in
``pce_lp``, and the spine's arrival is already the earliest that the step
offers.

The figures of the runs are given in the following table. Power is at TT
and is an estimate where it includes SRAMs.

===================================== ============ ============
Figure                                W2           W3
===================================== ============ ============
Trie SRAM derate                      5%           10%
Synthesized cells                     26,665       26,592
Global route overflow, after repair   2 edges      none
Setup, SS func, flow (ps)             +31.8        +36.0
Setup, SS func, sign-off (ps)         not run      +44.3
Hold, FF, flow (ps)                   +12.4        +9.0
Hold, FF, sign-off (ps)               not run      +8.3
Cells after routing                   32,449       32,146
SLVT share                            8.6%         8.2%
T7 code class at global route (ps)    +311.1       +257.4
Standard cells, one key (mW)          not run      14.984
Total with no keys (mW)               not run      33.971
===================================== ============ ============

W3's layout is the one that the release builds, since later commits
change no input of it.
