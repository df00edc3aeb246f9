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

R9 Trial synthesis of every accepted value at RTL freeze
========================================================

R1 left out 28, the largest value the requirements accept. At RTL freeze
all four values were synthesized again by the project's synthesis step
(``make synth``), with the RTL and settings of commit b45f9c7 (those of
runs R8 and R11), and with only ``CANDIDATES`` changed in the package.
The results are given in the following table. Cells are standard cells
without the SRAMs, and area includes the SRAMs.

========== ====== ========= ============= =========== ====== ===========
CANDIDATES Cells  Registers Area          Rule SRAMs  SRAMs  Clock gates
========== ====== ========= ============= =========== ====== ===========
16         19,312 6,297     14,108 um2    4           11     111
20         20,524 6,606     15,799 um2    5           12     112
24         21,648 6,896     17,481 um2    6           13     113
28         22,556 7,205     19,161 um2    7           14     114
========== ====== ========= ============= =========== ====== ===========

``CANDIDATES`` stays at 24, for the following reasons.

- The requirements name 13 SRAMs, which only 24 gives (six trie, six rule
  and one action SRAM). 28 gives 14.
- Seven rule SRAMs put four in one column, 4 x 46.8 um with five 4.32 um
  halos, or 208.8 um. A 3:2 core at 50% utilization with 28 candidates
  (15,808 um2 of macros and about 4,220 um2 of cells with scan flops,
  scaled from the 24 build) is about 163 um tall. The core would have to
  grow to 313.2 x 208.8 um, at about 31% utilization, and the die would
  leave the outline of the specification's limits (38,600 to 39,400 um2).
  The floorplan script stops on seven rule SRAMs, because its columns hold
  at most three.
- 28 adds 908 cells (4%) over 24. No value comes near the estimate of
  48,000 cells, so the planned size is now the measured one of 24:
  21,648 synthesized cells.

With the clock inverters barred from data paths, as in run R10, the four
values gave 19,321, 20,511, 21,451 and 22,553 cells.
