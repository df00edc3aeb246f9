.. ==========================================================================
.. 018-release-4.0.rst : record and release runs of release 4.0
.. ==========================================================================

=========================================
R20, R21 Release 4.0, six levels
=========================================

1 Record run
============

R20 is ``make signoff RECORD=1`` on a clean checkout of commit 0e39e67,
with an empty build folder. It built the 1.1 GHz slice, the 1.2 GHz grade,
the derivative and the power-recovered slice, ran the two grades' steps
side by side and then the derivative's beside ``pce_lp``'s, and wrote
``runs/signoff.csv``. It took 78.4 minutes and ended with ``67 passed, 0
failed``. The command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the five released levels in the new ``runs/signoff.csv`` equal
those that R14, R16 and R18 recorded, byte for byte, and ``release11``,
``release20`` and ``release30`` found the synthesized netlists and the
routed netlists and DEFs of the three releases equal to their hashes. The
final DEF of ``pce_lp`` equals that of run L6 (run record 017).

Some lines of ``pce_lp``'s sign-off report follow. Slack at each corner,
func mode:

::

  setup/func/SS | 0.045296 ns (at least 0), u_destination_trie.g_level[2].fields[28]$_DFF_P_/QN to u_destination_trie.code[0]$_DFF_P_/D
  setup/func/FF | 0.28966 ns (at least 0), rst_n to u_reset_tree.root$_DFF_P_/D
  hold/func/SS  | 0.036801 ns (at least 0), scan_in[7] to u_source_ports.g_entry[23].stored[11]$_DFF_P_/SI
  hold/func/FF  | 0.010125 ns (at least 0), u_rule_array.g_sram[2].row[30]$_DFF_P_/QN to u_rule_array.g_sram[2].row[31]$_DFF_P_/SI
  port_skew/func/SS/clk | 0.011274 ns (at most 0.04545), 0 of 273 port registers over

Drop, power, size and goals at TT:

::

  drop/VDD | 1.5891 % (at most 3), 11.1 mV at clkbuf_0_clk (81.594, 63.99)
  drop/VSS | 1.7784 % (at most 3), 12.4 mV at clkbuf_leaf_1_clk (132.624, 70.74)
  total    | 78.33 mW on the run test=workload,cases=lp, mode func, corner TT
  cells    | 22289 cells (at most 44000), buffers and ties aside; 44000 planned
  die_area_um2/min | 39016 (at least 38600)
  die_area_um2/max | 39016 (at most 39400)
  power_mw | 78.333 (at most 84)
  bench_max_latency_cycles | 14 (at most 16)

Coverage, mutants and planted faults:

::

  lines    | 100 % (at least 90), 207 of 207 covered
  branches | 100 % (at least 90), 55 of 55 covered
  all      | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
  control  | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
  lp_action_gate_miss | caught by bench:run/test=workload,cases=lp: BENCH FAIL, after: cycle 3145:
                        expected res_data 00042048b06bd195 (lookup of edge 3131), got 000227d4cc09a707
  lp_trie_gate_late   | caught by bench:run/test=prefixes,cases=lp: BENCH FAIL, after: cycle 2921: ...
  (18 of 18 caught)

The project's own checks of ``pce_lp`` gave:

::

  PASS  idle_power  6.1% of full standard-cell power (at most 15%)
  PASS  idle_total  31.027 mW in all with no keys (at most 35 mW)
  PASS  full_cells  13.910 mW of standard cells at one key a cycle (at most 14.55 mW)
  PASS  slvt_share  7.6% of 27198 cells (at most 28%)
  PASS  handoff build/pce_lp/handoff: 61 passed, 0 failed
  SRAM CLOCK OFFSETS PASS fast: 13 SRAMs 35.1 to 54.8 ps ahead of the register mean of 161.6 ps, 45.9 ps on average
  PASS  beside_pin             gate to clock pin 3.0 to 3.5 um (at most 10)
  LEAKAGE PASS: SS standard cells 0.2360 mW, 13 SRAMs 1.6757 mW

The floorplan check (22 of 22), the case check, the four-state reset
check, the scan shift simulation of the final netlist and the power table
passed as well. Sign-off drew the ``trie_load`` mutant in ``pce_lp``
(number 27, ``rtl/lp/pce.sv:256``) and set it aside by its own analysis,
as it did in the revisions.

2 Release run
=============

R21 is ``make release`` on a clean checkout of commit b3ffc76, which adds
the record of R20 to the sources of R20 and changes no source of any
level. It ran the same build and steps with ``--release`` on all six
levels, in 78.4 minutes, and ended with ``67 passed, 0 failed``:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  release11
  PASS  release20
  PASS  release30

The record check passed on all six levels, so every recorded figure
equals R20's, and every level caught 30 of 30 mutants and 20 of 20 in
control logic.

3 CI
====

CI from a clean clone of commit 67db209 with an empty home folder passed
42 of 42 steps in 9.8 minutes, in four chains beside the hash checks and
the mutant proof. Its longest steps were the hash checks with the
revisions' layouts (``release11`` 224 s, ``release20`` 232 s,
``release30`` 137 s) and the mutant proof (186 s). The chain of
``pce_lp`` (bench, flow, equivalence, early sign-off, floorplan and scan
shift) took under four minutes.

An earlier CI run at commit e918626, after R21, passed 41 of 42 steps.
The grade's scan shift failed although its simulation passed: the scan
shift check of every level worked in one shared folder, and with the
fourth chain another level's run rewrote the log that the grade's check
read. Commit 67db209 gives each level a folder of its own, for the scan
shift and the four-state reset check, and changes no source of any level.
R20 and R21 ran the checks in the shared folder, with two lanes side by
side, and every check passed in both.
