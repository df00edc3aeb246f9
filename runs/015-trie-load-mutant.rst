.. ==========================================================================
.. 015-trie-load-mutant.rst : proof of the fragment revision's mutant survivor
.. ==========================================================================

==============================================
M1 to M6 Trie read load survivor of pce_eco
==============================================

1 Survivor
==========

The mutant check of the fragment-rule revision left mutant 25 alive in
R16 (``pce_eco``) and R17 (``pce_eco`` and ``pce_g12_eco``, whose patched
RTL is the same). It holds ``config_valid[ACCESS_STAGE] &
!config_slot[ACCESS_STAGE].write`` at 1 in the level-0 instance of
``g_trie_read`` (``trie_load[2]``, line 262 of ``rtl/pce.sv`` in the patched
copy), so a slot of table 1 or 4 takes the level-0 read data at T2 even when
it writes. The mutated netlist gates only the terms compared with tables 1
and 4, so levels 1 and 2 are unchanged. All twelve bench runs pass on a copy
with this change, as on the revision. In the base the same mutant is set
aside. The changed data field belongs to a write slot, which no later stage
reads, and the clock of a slot's configuration field runs only with its
valid, so the held valid term has no effect while scan enable is low.

2 Equivalence checker
=====================

Four attempts were made, each from reset with scan enable held at 0. Their
verdicts are given in the following table. The log lines are kept with the
tool notes.

======= ==================================== ================ =========
Attempt Compared                             Verdict          Wall (s)
======= ==================================== ================ =========
M1      revision RTL against mutant RTL      refused (exit 3) 0.4
M2      revision RTL against mutant netlist  differs (exit 1) 802
M3      M2, write data masked in both copies undecided (2)    1638
M4      M3, registers coupled at power-up    undecided (2)    1684
======= ==================================== ================ =========

The checker reads only a netlist as its candidate (M1). It compares SRAMs
at their pins in every cycle, so M2 found the level-1 trie SRAM's write data
pin changed on a cycle that does not write. With the write data passed only
on writes in both copies, the search for a relation between the registers
ran out of its budget twice (M3, M4). The data fields of T2 to A13 differ
between the copies in write slots of tables 1 and 4, so no register of one
copy equals its twin there, and the relation that holds is conditional.

3 Proof
=======

``scripts/prove_mutants.sh`` builds the revision from ``rtl/`` and
``eco/fragment_rule.patch``, applies each patch in ``tests/mutants/`` to a
second copy, and joins both in one miter that yosys reads with read_slang.
The miter holds scan enable at 0 and starts both copies from one common
state that is free, so any reset or start state is covered. The SRAMs of
the two copies return the same free data, and the miter fails when the
ports differ or when the copies drive different SRAM pins where a pin acts
(chip enable always, write enable and address when enabled, write data when
writing). Each SRAM registers its read data, so sharing it is sound as long
as the pins agree. Clock gates become enables on their flip-flops. ABC then
merges the flip-flops that stay equal and runs property directed
reachability on what is left, which gives an unbounded proof or a trace.
The runs and their controls are given in the following table, with the
time of the whole step for each mutant.

===== ==================================== ========== ============================== ========
Run   Mutant                               Expected   Result                         Time (s)
===== ==================================== ========== ============================== ========
M5    trie load held at 1 (survivor)       equivalent proved, invariant of 5345      94
                                                      clauses at frame 13
M6    trie load held at 0 (control)        differs    trace of 14 cycles             70
===== ==================================== ========== ============================== ========

Two more controls were run outside the repository. Write data bit 0 of
every trie SRAM inverted on writes was found at the SRAM pins in frame 1,
and the same bit inverted only on cycles that do not write was proved equal
by the merge alone. ABC's ``dprove`` also proved M5, in 584 s.

4 Unchecked
===========

The proof holds with scan enable at 0, as the interface specification
requires in functional mode. With scan enable free and only the ports
compared, the same miter finds a difference in frame 14. By the RTL, a scan
shift clocks the slot fields and the result register without their valids,
so the data field of an empty slot then reaches ``res_data``. That trace was
not examined. The clock gates are taken as enables, without their latch
timing. The base revision was not run through the miter. The sign-off
mutant check counted mutant 25 as a survivor in R16 and R17, and set it
aside by its own analysis of SRAM pins in R18 (run record 016).
