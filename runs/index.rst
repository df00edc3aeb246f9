.. ==========================================================================
.. index.rst : table of the runs of the pce slice
.. ==========================================================================

======================
Cootehill-PCE runs
======================

1 Runs
======

Each run that decided something has a record beside this file. Runs
named E are of the fragment-rule revision ``pce_eco``, runs named G of the
1.2 GHz grade's base ``pce_g12`` at 833 ps, runs named GE of its
revision ``pce_g12_eco``, runs named D of the 16-candidate derivative
``pce_c16``, runs named L of the power-recovered slice ``pce_lp``, and
runs named C of the 28-candidate derivative ``pce_c28`` and runs named W
of the wide-trie derivative ``pce_wt``. Runs named M are
proofs about a mutant of the revision, and their WNS column gives the
proof's verdict. The figures
of every run are given in the following table. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, hold at the
fast corner with 8 ps; "ideal" marks timing before the clock tree, and a
figure in parentheses is the worst slack where WNS is 0. Area is
standard-cell area without taps, macros excluded. An ECO run routes its
changed nets incrementally and reports no global-route overflow of its own,
so its overflow is marked "not read". An ECO trial's figures are those of
the flow's final stage report, and its overflow is that of its base. A
``grt`` run is judged after global routing with the flow's repair, and its
cells are the placed ones.

===== ======== ========= ============ ========= ========== ========= ======== ======== ========== ===========================
Run   Commit   Stage     WNS (ps)     TNS (ps)  Hold (ps)  Overflow  DRC      Cells    Area (um2) Record
===== ======== ========= ============ ========= ========== ========= ======== ======== ========== ===========================
R1    68ec1db  synthesis 0 (estimate) 0         not run    not run   not run  21739    2862       001-candidates.rst
R2    a984204  model     n/a          n/a       n/a        n/a       n/a      n/a      n/a        002-trie-capacity.rst
R3    c9af0d5  placement 0            0         -4.2 ideal none      not run  23414    4230       003-first-placement.rst
R4    ae22e35  sign-off  0 (+28.8)    0         +9.0       none      0        25838    4476       004-first-route.rst
R5    b8d52f5  power, IR n/a          n/a       n/a        n/a       n/a      25785    4445       005-ir-drop.rst
R6    bf82610  sign-off  0 (+57.3)    0         +9.0       none      0        25785    4445       006-signoff.rst
R7    695be2d  sign-off  0 (+38.1)    0         +9.4       none      0        27923    4648       007-second-review.rst
E1    695be2d  sign-off  0 (+38.1)    0         +9.4       none      0        28132    4667       008-eco.rst
R8    0ec7f9a  sign-off  0 (+38.1)    0         +9.4       none      0        27923    4648       008-eco.rst
R9    b45f9c7  synthesis n/a          n/a       not run    not run   not run  21648    3229       001-candidates.rst
R10   375e79d  sign-off  0 (+37.7)    0         +8.2       1 (M6)    0        28205    4689       009-freeze.rst
E2    375e79d  sign-off  0 (+15.8)    0         +7.8       not read  0        28413    4708       009-freeze.rst
R11   2d379ae  sign-off  0 (+38.1)    0         +9.4       none      0        27923    4648       009-freeze.rst
E3    2d379ae  sign-off  0 (+38.1)    0         +9.4       not read  0        28132    4667       009-freeze.rst
R12   2d379ae  release   0 (+38.1)    0         +9.4       none      0        27923    4648       010-release.rst
E4    2d379ae  release   0 (+38.1)    0         +9.4       not read  0        28132    4667       010-release.rst
E5    none     ECO trial -182.2       -18576.3  +9.3       1 (M2)    0        27939    4684       011-spares.rst
E6    none     ECO trial 0 (+12.0)    0         +10.0      not read  0        n/a      n/a        011-spares.rst
E7    81cd001  ECO trial 0 (+35.3)    0         +7.7       1 (M2)    0        28450    4697       011-spares.rst
E8    fc95bf0  ECO trial 0 (+20.4)    0         +9.2       none      0        27534    4651       011-spares.rst
R13   81cd001  sign-off  pass, base   not kept  not kept   1 (M2)    0        28450    4697       011-spares.rst
R14   fc95bf0  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       011-spares.rst
E9    fc95bf0  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       011-spares.rst
R15   c10614f  release   0 (+56.8)    0         +8.1       none      0        27534    4651       011-spares.rst
E10   c10614f  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       011-spares.rst
G1    none     route     0 (+33.5)    0         +12.7      none      0        27755    not kept   012-speed-grade.rst
G2    137a564  route     0 (+28.8)    0         +9.4       none      0        not kept not kept   012-speed-grade.rst
GE1   137a564  ECO trial -251.2       -285.3    +9.4       not read  0        n/a      n/a        012-speed-grade.rst
G3    f980ea4  sign-off  0 (+40.6)    0         +6.0       3 (M6)    0        27665    4623       012-speed-grade.rst
GE2   none     ECO trial 0 (+30.7)    0         +5.7       not read  0        n/a      n/a        012-speed-grade.rst
GE3   03fa1df  ECO trial 0 (+30.7)    0         +5.7       not read  0        n/a      n/a        012-speed-grade.rst
G4    1e8c6b2  route     0 (+32.6)    0         +8.2       none      0        27566    4624       012-speed-grade.rst
GE4   none     ECO trial 0 (+2.1)     0         +8.2       not read  0        n/a      n/a        012-speed-grade.rst
GE5   1e8c6b2  ECO trial 0 (+18.3)    0         +8.2       not read  0        n/a      n/a        012-speed-grade.rst
R16   1e8c6b2  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       013-release-2.0.rst
E11   1e8c6b2  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       013-release-2.0.rst
G5    1e8c6b2  sign-off  0 (+43.6)    0         +8.1       none      0        27566    4624       013-release-2.0.rst
GE6   1e8c6b2  sign-off  0 (+26.9)    0         +8.1       not read  0        27566    4624       013-release-2.0.rst
R17   09eb595  release   0 (+56.8)    0         +8.1       none      0        27534    4651       013-release-2.0.rst
E12   09eb595  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       013-release-2.0.rst
G6    09eb595  release   0 (+43.6)    0         +8.1       none      0        27566    4624       013-release-2.0.rst
GE7   09eb595  release   0 (+26.9)    0         +8.1       not read  0        27566    4624       013-release-2.0.rst
D1    fed367b  synthesis -55.8 est.   n/a       not run    not run   not run  19586    not kept   014-derivative.rst
D2    none     grt       0 (+35.8)    0         not run    34        not run  21906    not kept   014-derivative.rst
D3    none     grt       0 (+32.2)    0         not run    1 (M3)    not run  21823    not kept   014-derivative.rst
D4    none     grt       0 (+35.9)    0         not run    10        not run  22448    not kept   014-derivative.rst
D5    none     timing    0 (+49.2)    0         +8.7       none      not run  23976    4117       014-derivative.rst
D6    900fffb  sign-off  0 (+49.2)    0         +8.7       none      0        23976    4117       014-derivative.rst
M1    none     proof     refused      n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
M2    none     proof     differs      n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
M3    none     proof     undecided    n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
M4    none     proof     undecided    n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
M5    e4d341c  proof     proved       n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
M6    e4d341c  proof     differs      n/a       n/a        n/a       n/a      n/a      n/a        015-trie-load-mutant.rst
R18   ca23257  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       016-release-3.0.rst
E13   ca23257  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       016-release-3.0.rst
G7    ca23257  sign-off  0 (+43.6)    0         +8.1       none      0        27566    4624       016-release-3.0.rst
GE8   ca23257  sign-off  0 (+26.9)    0         +8.1       not read  0        27566    4624       016-release-3.0.rst
D7    ca23257  sign-off  0 (+49.2)    0         +8.7       none      0        23976    4117       016-release-3.0.rst
R19   98f4683  release   0 (+56.8)    0         +8.1       none      0        27534    4651       016-release-3.0.rst
E14   98f4683  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       016-release-3.0.rst
G8    98f4683  release   0 (+43.6)    0         +8.1       none      0        27566    4624       016-release-3.0.rst
GE9   98f4683  release   0 (+26.9)    0         +8.1       not read  0        27566    4624       016-release-3.0.rst
D8    98f4683  release   0 (+49.2)    0         +8.7       none      0        23976    4117       016-release-3.0.rst
L1    eb38469  synthesis -43.2 est.   n/a       not run    not run   not run  22155    not kept   017-power-recovered.rst
L2    none     sign-off  0 (+58.7)    0         +13.7      none      0        26487    4570       017-power-recovered.rst
L3    887f723  sign-off  0 (+47.6)    0         +12.5      2 (M3)    0        26950    4614       017-power-recovered.rst
L4    none     cts       no change    n/a       not run    not run   not run  n/a      not kept   017-power-recovered.rst
L5    401d183  sign-off  0 (+39.6)    0         +11.7      2         0        27303    4604       017-power-recovered.rst
L6    13ef6ea  sign-off  0 (+45.3)    0         +10.1      2         0        27198    4613       017-power-recovered.rst
L7    none     power     n/a          n/a       n/a        2         not run  n/a      n/a        017-power-recovered.rst
R20   0e39e67  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       018-release-4.0.rst
E15   0e39e67  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       018-release-4.0.rst
G9    0e39e67  sign-off  0 (+43.6)    0         +8.1       none      0        27566    4624       018-release-4.0.rst
GE10  0e39e67  sign-off  0 (+26.9)    0         +8.1       not read  0        27566    4624       018-release-4.0.rst
D9    0e39e67  sign-off  0 (+49.2)    0         +8.7       none      0        23976    4117       018-release-4.0.rst
L8    0e39e67  sign-off  0 (+45.3)    0         +10.1      2         0        27198    4613       018-release-4.0.rst
R21   b3ffc76  release   0 (+56.8)    0         +8.1       none      0        27534    4651       018-release-4.0.rst
E16   b3ffc76  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       018-release-4.0.rst
G10   b3ffc76  release   0 (+43.6)    0         +8.1       none      0        27566    4624       018-release-4.0.rst
GE11  b3ffc76  release   0 (+26.9)    0         +8.1       not read  0        27566    4624       018-release-4.0.rst
D10   b3ffc76  release   0 (+49.2)    0         +8.7       none      0        23976    4117       018-release-4.0.rst
L9    b3ffc76  release   0 (+45.3)    0         +10.1      2         0        27198    4613       018-release-4.0.rst
C1    a910327  synthesis -41.7 est.   n/a       not run    not run   not run  23854    3887       019-derivative-28.rst
C2    none     sign-off  0 (+48.5)    0         +3.1       6 (M6)    0        29486    4984       019-derivative-28.rst
C3    4bae5b3  sign-off  0 (+48.1)    0         +13.8      6 (M6)    0        30358    5030       019-derivative-28.rst
R22   1704934  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       020-release-5.0.rst
E17   1704934  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       020-release-5.0.rst
G11   1704934  sign-off  0 (+43.6)    0         +8.1       none      0        27566    4624       020-release-5.0.rst
GE12  1704934  sign-off  0 (+26.9)    0         +8.1       not read  0        27566    4624       020-release-5.0.rst
D11   1704934  sign-off  0 (+49.2)    0         +8.7       none      0        23976    4117       020-release-5.0.rst
L10   1704934  sign-off  0 (+45.3)    0         +10.1      2         0        27198    4613       020-release-5.0.rst
C4    1704934  sign-off  0 (+48.1)    0         +13.8      6 (M6)    0        30358    5030       020-release-5.0.rst
R23   f68296f  release   0 (+56.8)    0         +8.1       none      0        27534    4651       020-release-5.0.rst
E18   f68296f  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       020-release-5.0.rst
G12   f68296f  release   0 (+43.6)    0         +8.1       none      0        27566    4624       020-release-5.0.rst
GE13  f68296f  release   0 (+26.9)    0         +8.1       not read  0        27566    4624       020-release-5.0.rst
D12   f68296f  release   0 (+49.2)    0         +8.7       none      0        23976    4117       020-release-5.0.rst
L11   f68296f  release   0 (+45.3)    0         +10.1      2         0        27198    4613       020-release-5.0.rst
C5    f68296f  release   0 (+48.1)    0         +13.8      6 (M6)    0        30358    5030       020-release-5.0.rst
W1    2b00727  synthesis -44.0 est.   n/a       not run    not run   not run  26652    3762       021-wide-trie.rst
W2    none     route     0 (+31.8)    0         +12.4      2         0        32449    not read   021-wide-trie.rst
W3    61fff45  sign-off  0 (+44.3)    0         +8.3       none      0        32146    5242       021-wide-trie.rst
R24   bd56ac2  sign-off  0 (+56.8)    0         +8.1       none      0        27534    4651       022-release-6.0.rst
E19   bd56ac2  sign-off  0 (+25.8)    0         +8.2       not read  0        27534    4651       022-release-6.0.rst
G13   bd56ac2  sign-off  0 (+43.6)    0         +8.1       none      0        27566    4624       022-release-6.0.rst
GE14  bd56ac2  sign-off  0 (+26.9)    0         +8.1       not read  0        27566    4624       022-release-6.0.rst
D13   bd56ac2  sign-off  0 (+49.2)    0         +8.7       none      0        23976    4117       022-release-6.0.rst
L12   bd56ac2  sign-off  0 (+45.3)    0         +10.1      2         0        27198    4613       022-release-6.0.rst
C6    bd56ac2  sign-off  0 (+48.1)    0         +13.8      6 (M6)    0        30358    5030       022-release-6.0.rst
W4    bd56ac2  sign-off  0 (+44.3)    0         +8.3       none      0        32146    5242       022-release-6.0.rst
R25   424a27d  release   0 (+56.8)    0         +8.1       none      0        27534    4651       022-release-6.0.rst
E20   424a27d  release   0 (+25.8)    0         +8.2       not read  0        27534    4651       022-release-6.0.rst
G14   424a27d  release   0 (+43.6)    0         +8.1       none      0        27566    4624       022-release-6.0.rst
GE15  424a27d  release   0 (+26.9)    0         +8.1       not read  0        27566    4624       022-release-6.0.rst
D14   424a27d  release   0 (+49.2)    0         +8.7       none      0        23976    4117       022-release-6.0.rst
L13   424a27d  release   0 (+45.3)    0         +10.1      2         0        27198    4613       022-release-6.0.rst
C7    424a27d  release   0 (+48.1)    0         +13.8      6 (M6)    0        30358    5030       022-release-6.0.rst
W5    424a27d  release   0 (+44.3)    0         +8.3       none      0        32146    5242       022-release-6.0.rst
E21   none     ECO trial -44.4        -563.9    +10.0      not read  0        n/a      n/a        023-reset-grid-lead.rst
E22   none     ECO trial 0 (+20.2)    0         +10.0      not read  0        n/a      n/a        023-reset-grid-lead.rst
E23   none     timing    0 (+33.2)    0         +8.9       not read  not run  n/a      n/a        023-reset-grid-lead.rst
R26   7870554  sign-off  0 (+48.3)    0         +8.9       1         0        29160    4756       023-reset-grid-lead.rst
E24   7870554  sign-off  0 (+33.2)    0         +8.9       not read  0        29160    4756       023-reset-grid-lead.rst
G15   7870554  sign-off  0 (+48.8)    0         +7.7       4         0        28421    4656       023-reset-grid-lead.rst
GE16  7870554  sign-off  0 (+42.3)    0         +7.7       not read  0        28421    4656       023-reset-grid-lead.rst
D15   7870554  sign-off  0 (+46.6)    0         +9.3       1         0        24490    4175       023-reset-grid-lead.rst
L14   7870554  sign-off  0 (+40.7)    0         +7.6       2         0        26479    4561       023-reset-grid-lead.rst
C8    7870554  sign-off  0 (+60.6)    0         +10.4      2         0        30595    5043       023-reset-grid-lead.rst
W6    7870554  sign-off  0 (+46.9)    0         +10.5      6         0        32079    5254       023-reset-grid-lead.rst
C9    none     route     0 (+44.1)    0         +13.2      not read  not run  not kept not kept   023-reset-grid-lead.rst
R27   7c5f9f3  sign-off  0 (+48.3)    0         +8.9       1         0        29160    4756       023-reset-grid-lead.rst
E25   7c5f9f3  sign-off  0 (+33.5)    0         +8.9       not read  0        29160    4756       023-reset-grid-lead.rst
G16   7c5f9f3  sign-off  0 (+48.8)    0         +7.7       4         0        28421    4656       023-reset-grid-lead.rst
GE17  7c5f9f3  sign-off  0 (+42.3)    0         +7.7       not read  0        28421    4656       023-reset-grid-lead.rst
D16   7c5f9f3  sign-off  0 (+46.6)    0         +9.3       1         0        24490    4175       023-reset-grid-lead.rst
L15   7c5f9f3  sign-off  0 (+40.7)    0         +7.6       2         0        26479    4561       023-reset-grid-lead.rst
C10   7c5f9f3  sign-off  0 (+60.6)    0         +10.4      2         0        30595    5043       023-reset-grid-lead.rst
W7    7c5f9f3  sign-off  0 (+46.9)    0         +10.5      6         0        32079    5254       023-reset-grid-lead.rst
R28   70d6fac  sign-off  0 (+47.6)    0         +10.2      5         0        27982    4640       023-reset-grid-lead.rst
E26   70d6fac  sign-off  0 (+47.6)    0         +10.2      not read  0        27982    4640       023-reset-grid-lead.rst
G17   70d6fac  sign-off  0 (+42.7)    0         +11.7      3         0        27988    4632       023-reset-grid-lead.rst
GE18  70d6fac  sign-off  0 (+42.7)    0         +12.4      not read  0        27988    4632       023-reset-grid-lead.rst
E27   none     timing    0 (+47.6)    0         +10.2      not read  not run  n/a      n/a        023-reset-grid-lead.rst
R29   00dbdf3  sign-off  0 (+47.6)    0         +10.2      5         0        27982    4640       023-reset-grid-lead.rst
E28   00dbdf3  sign-off  0 (+47.6)    0         +10.2      not read  0        27982    4640       023-reset-grid-lead.rst
===== ======== ========= ============ ========= ========== ========= ======== ======== ========== ===========================
