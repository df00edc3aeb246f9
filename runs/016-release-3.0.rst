.. ==========================================================================
.. 016-release-3.0.rst : record and release runs of release 3.0
.. ==========================================================================

=========================================
R18, R19 Release 3.0, five levels
=========================================

1 Record run
============

R18 is ``make signoff RECORD=1`` on a clean checkout of commit ca23257,
with an empty build folder. It built the 1.1 GHz slice, the 1.2 GHz grade
and the derivative, ran the two grades' steps side by side and the
derivative's after them, and wrote ``runs/signoff.csv``. It took 78.9
minutes and ended with ``53 passed, 0 failed``. The command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Two earlier attempts at R18 were stopped. In the first (on 1796ad0) a CI
run shared the machine, and in the second (on d6949a6) the three levels'
sign-off runs went side by side. Both ran the machine out of its 48 GB, and
the kernel killed sign-off processes (timing and Python workers), so the sign-off of
``pce`` and ``pce_g12`` failed in both. Commit ca23257 makes the derivative
follow the two grades.

The rows of the four released levels in the new ``runs/signoff.csv`` equal
those that R14 and R16 recorded, byte for byte, and ``release11`` and
``release20`` found the synthesized netlists and the routed netlists and
DEFs of both releases equal to their hashes. The derivative's final
netlist equals that of run D6 (run record 014).

Some lines of the derivative's sign-off report follow. Slack at each
corner, func mode:

::

  setup/func/SS | 0.049235 ns (at least 0), u_ingress.key[85]$_DFF_P_/QN to u_slot_t1.lookup_out[7]$_DFF_P_/D
  setup/func/FF | 0.28007 ns (at least 0), rst_n to u_ingress.accepted$_SDFF_PP0_/D
  hold/func/SS  | 0.037833 ns (at least 0), g_trie_stage[6].u_slot.lookup_out[17]$_DFF_P_/QN to u_slot_r8.lookup_out[32]$_DFF_P_/SI
  hold/func/FF  | 0.008733 ns (at least 0), u_destination_ports.g_entry[10].stored[0]$_DFF_P_/QN to u_ingress.key[108]$_DFF_P_/SI
  port_skew/func/SS/clk | 0.017537 ns (at most 0.04545), 0 of 209 port registers over

Drop, power, size and goals at TT:

::

  drop/VDD | 1.2476 % (at most 3), 8.73 mV at hold5756 (118.449, 127.17)
  drop/VSS | 1.4693 % (at most 3), 10.3 mV at u_rule_array.g_sram[1].row[42]$_DFF_P_ (119.421, 17.82)
  total    | 70.54 mW on the run test=workload,cases=c16, mode func, corner TT
  cells    | 19577 cells (at most 39000), buffers and ties aside; 39000 planned
  die_area_um2/min | 31224 (at least 30000)
  die_area_um2/max | 31224 (at most 31900)
  bench_max_latency_cycles | 14 (at most 16)

Coverage, mutants and planted faults:

::

  lines    | 100 % (at least 90), 202 of 202 covered
  branches | 100 % (at least 90), 55 of 55 covered
  all      | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
  control  | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
  c16_rule_bound | caught by bench:run/test=staging,cases=c16: BENCH FAIL, after: cycle 652:
                   expected res_data 00f8000003f74202 (  read of edge 638), ...
  c16_gate_polarity | caught by bench:run/test=fragment,cases=c16: BENCH FAIL, after: cycle 1419: ...
  (13 of 13 caught, the other eleven by bench:run/test=fragment,cases=c16)

The derivative's own checks gave:

::

  PASS  idle_power  6.5% of full standard-cell power (at most 15%)
  PASS  slvt_share  7.4% of 23976 cells (at most 28%)
  PASS  handoff build/pce_c16/handoff: 59 passed, 0 failed
  SRAM CLOCK OFFSETS PASS slow: 11 SRAMs 28.0 to 40.0 ps ahead of the register mean of 212.0 ps, 35.1 ps on average
  SRAM CLOCK OFFSETS PASS fast: 11 SRAMs 17.9 to 26.4 ps ahead of the register mean of 127.2 ps, 22.7 ps on average

The floorplan check (18 of 18), the four-state reset check and the scan
shift simulation of the final netlist passed as well. Both revisions drew
the ``trie_load`` mutant again (number 25), and this time sign-off set it
aside by its own analysis of SRAM pins, where in R16 and R17 it had
counted as a survivor:

::

  25,all,set aside,,"../release11-build/pce_eco/src/rtl/pce.sv:262: 'config_valid[ACCESS_STAGE] &
  !config_slot[ACCESS_STAGE].write' stuck at 1 in ..., in the logic of trie_load"

All five levels caught 30 of 30 mutants and 20 of 20 in control logic.
Run record 015 gives the proof that the mutant is equivalent at the ports
in functional mode.

2 Release run
=============

R19 is ``make release`` on a clean checkout of commit 98f4683, which adds
the record of R18, the mutant proof, run records and documents to the
sources of R18 and changes no source of any level. It ran the same build
and steps with ``--release`` on all five levels, in 79.8 minutes, and ended
with ``53 passed, 0 failed``:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  release11
  PASS  release20

The record check passed on all five levels, so every recorded figure
equals R18's, and every level caught 30 of 30 mutants and 20 of 20 in
control logic. The ``trie_load`` mutant was drawn again in both revisions
and in the derivative (number 24, ``rtl/c16/pce.sv:256``), and sign-off set
it aside each time.

A first attempt at R19 on the same commit was stopped. The machine's cache
had filled with the build folders of earlier runs, and once the disk was
full every own check of both grades failed before it could write its log:

::

  FAIL  idle_power_run (140 s)
  ERROR power  0 of 1 items passed, 137 s
        error run: make exited with 2: no output; see .../pce-idle/activity/compile.log

The old build folders were removed, and R19 was run again from an empty
build folder.

3 CI
====

CI from a clean clone of commit 0d8611d, which adds the records of R18
and R19 to the sources of R19, with an empty home folder, passed 34 of 34
steps in 9.3 minutes. Its longest steps were the two hash checks with the
revisions' layouts (``release11`` 216 s, ``release20`` 226 s) and the
mutant proof (157 s). An earlier CI run at commit 1796ad0, beside the first
attempt at R18, passed 32 of 33 steps in 12.9 minutes. Its flow check of
the derivative's placed design failed, because it took the flipped east
rule SRAMs for turned ones. Commit d6949a6 lets a mirrored macro pass.
