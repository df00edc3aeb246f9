.. ==========================================================================
.. 001-candidates.rst : trial synthesis that sets CANDIDATES
.. ==========================================================================

=====================================
R1 Trial synthesis and CANDIDATES
=====================================

The whole RTL was synthesized at the slow corner (LVT, RVT and SLVT
libraries, both SRAM views last) with a minimal SDC at 909 ps, once for each
accepted value of ``CANDIDATES``. The results are given in the following
table.

========== ====== ========= ================== =========== ===========
CANDIDATES Cells  Registers Area with SRAMs    Rule SRAMs  Clock gates
========== ====== ========= ================== =========== ===========
24         21,739 6,855     17,114 um2         6           113
20         20,571 6,564     15,439 um2         5           112
16         19,540 6,254     13,769 um2         4           111
========== ====== ========= ================== =========== ===========

The plan's size of about 48,000 placed cells was an estimate. Every value
gives less than half of it, and 24 comes nearest, so ``CANDIDATES`` stays at
24. Standard-cell area is about 2,860 um2 against the plan's 6,200 um2, so the
core is sized by the rule column rather than by cell area alone (see R3).
Nothing was added or removed to approach the planned count.

A long path was found and fixed in this run: the trie level 1 write data
passed through the T1 read multiplexer of the flop tables. It now comes from
the key register, and read data enters the T1 slot through its load port.
