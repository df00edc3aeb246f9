.. ==========================================================================
.. 015-trie-load-mutant.rst : proof of the fragment revision's mutant survivor
.. ==========================================================================

==============================================
M1 to M8 Trie read load survivor of pce_eco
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
so the data field of an empty slot then reaches ``res_data``. Section 5
reads that trace. The clock gates are taken as enables, without their latch
timing. The base revision was not run through the miter. The sign-off
mutant check counted mutant 25 as a survivor in R16 and R17, and set it
aside by its own analysis of SRAM pins in R18 (run record 016).

5 Scan enable free
==================

Runs M7 and M8 repeat M5 with scan enable as a free input of the miter.
Each clock gate then passes the edge when its enable or scan enable is high.
M7 compares the ports only, as in section 4, and M8 compares the SRAM pins
as well. The miter writer was changed in a copy outside the repository, and
the merge and ``pdr -T 900`` ran as in section 3. ABC wrote each trace with
``write_cex``, and yosys replayed it on the miter (``sim -r``) for a
waveform with the register names. Both runs started together, and their
results are given in the following table.

===== ==================== ============================== ========
Run   Compared             Result                         Time (s)
===== ==================== ============================== ========
M7    ports                trace of 14 cycles (PDR 0.2 s) 38
M8    ports and SRAM pins  trace of 8 cycles (PDR 21 s)   61
===== ==================== ============================== ========

The start state of M7 has reset asserted, every valid low, and a write
slot of table 1 with data 0 left in the T1 field. Reset stays asserted and
``res_valid`` stays low in both copies for the whole trace. Scan enable is
high from cycle 1 to cycle 13. The trace is given in the following table,
where the free level-0 read data of the source trie has bit 0 set.

===== ======= ======================== =========== ===========
Cycle scan_en Signal                   Revision    Mutant
===== ======= ======================== =========== ===========
1     1       ``trie_load[2]``         0           1
2     1       ``config_slot[2].data``  0           1
3     1       ``config_slot[3].data``  0           1
13    1       ``config_slot[13].data`` 0           1
14    0       ``res_data[31:0]``       0x00000000  0x00000001
===== ======= ======================== =========== ===========

The RTL has no scan multiplexers, because the flip-flops become scan
flip-flops only at the floorplan. A high scan enable therefore opens every
clock gate, and each register loads its functional input, valid or not.
The empty slot at T1 names table 1, so the mutant's ``trie_load[2]`` is
high and T2 takes the read data where the revision takes the slot's own
data field. The fields of T3 to A13 pass it on. In cycle 13 the open
result gate of ``u_action`` loads ``res_data`` with the low half of the
A13 data field, because the slot names no action table.

M8 starts from a valid write of table 1 at T1 (data bit 60 set). T2 takes
it with scan enable low, as in functional mode, so the revision keeps the
written word and the mutant takes the read data (0). When the slot reaches
T7 in cycle 7 with scan enable high, the four staging quarters of the rule
array (``g_quarter[0..3].stored``) load its data field although no rule is
written. In cycle 8 a valid rule write of quarter 3 completes the staged
row, and the write data of the selected rule SRAM differs in quarters 0
to 2.

Neither trace can occur in the netlist. The scan swap replaces every
flip-flop by its scan twin with SE on ``scan_en``, so during a shift each
register takes its scan input, and neither ``trie_load[2]`` nor the result
multiplexer is read. The traces rest on that RTL model of shift and not on
the free start state. The start state of M7 is what any write of table 1
leaves at T1, since reset does not clear the slot fields.

The copies do differ in registers, as section 2 found. After a write of
table 1 or 4, the data fields of T2 to A13 hold the written word in the
revision and the entry's former contents in the mutant, because the SRAM
returns the data read before the write. Those fields hold their value while
no other configuration packet follows, so a scan unload then shows the
difference on ``scan_out``. The mutant is equivalent at the ports in
functional mode and not in a scan test. A test that tells them apart
writes an entry of table 1 with a word other than its contents, lets 14
idle cycles pass and unloads every chain.

That scan test was not run, since no scanned netlist of the mutant was
built, and the claim rests on the RTL and the scan swap step. Only the
first trace of each run was read. The clock gates were again taken as
enables, without their latch timing.
