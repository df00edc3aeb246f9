.. ==========================================================================
.. 020-release-5.0.rst : record and release runs of release 5.0
.. ==========================================================================

==========================================
R22, R23 Release 5.0, seven levels
==========================================

1 Record run
============

R22 is ``make signoff RECORD=1`` on a clean checkout of commit 1704934,
with an empty build folder. It built the 1.1 GHz slice, the 1.2 GHz grade,
both derivatives and the power-recovered slice, ran the 1.1 GHz grade and
the two derivatives in one lane beside the 1.2 GHz grade and ``pce_lp`` in
the other, and wrote ``runs/signoff.csv``. It took 119 minutes and
ended with ``82 passed, 0 failed``. The command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c28: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the six released levels in the new ``runs/signoff.csv`` equal
those that R14, R16, R18 and R20 recorded, byte for byte, and
``release11``, ``release20``, ``release30`` and ``release40`` found the
synthesized netlists and the routed netlists and DEFs of the four releases
equal to their hashes. The final DEF of ``pce_c28`` equals that of run C3
(run record 019).

Some lines of ``pce_c28``'s sign-off report follow. Slack at each corner,
func mode:

::

  setup/func/SS | 0.048067 ns (at least 0), u_ingress.key[81]$_DFF_P_/QN to u_slot_t1.lookup_out[9]$_DFF_P_/D
  setup/func/FF | 0.28634 ns (at least 0), rst_n to u_ingress.accepted$_SDFF_PP0_/D
  hold/func/SS  | 0.038876 ns (at least 0), u_priority.g_level1[8].stored_priority[3]$_DFF_P_/QN to u_priority.g_level1[9].stored_priority[0]$_DFF_P_/SI
  hold/func/FF  | 0.013791 ns (at least 0), u_source_trie.g_level[0].fields_address[26]$_DFF_P_/QN to u_source_trie.g_level[0].fields_address[30]$_DFF_P_/SI
  port_skew_ns  | 0.0189 (at most 0.04545)

Drop, power, size and goals at TT:

::

  drop/VDD | 2.2201 % (at most 3), 15.5 mV at u_rule_array.g_sram[6].row[176]$_DFF_P_ (199.665, 92.61)
  drop/VSS | 2.7517 % (at most 3), 19.3 mV at u_rule_array.g_sram[6].row[177]$_DFF_P_ (199.665, 92.88)
  total    | 86.53 mW on the run test=workload,cases=c28, mode func, corner TT
  cells    | 23845 cells (at most 46400), buffers and ties aside; 46400 planned
  die_area_um2/min | 42214 (at least 40500)
  die_area_um2/max | 42214 (at most 43600)
  bench_max_latency_cycles | 14 (at most 16)

Coverage, mutants and planted faults:

::

  lines    | 100 % (at least 90), 217 of 217 covered
  branches | 100 % (at least 90), 57 of 57 covered
  all      | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
  control  | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)
  c28_east_key_stage | caught by bench:run/test=workload,cases=c28: BENCH FAIL, after: cycle 3398:
                       expected res_data c0d3a05a4f84c865 (lookup of edge 3384), got 40041a4b38743ab8
  c28_east_merge_tie | caught by bench:run/test=priority,cases=c28: BENCH FAIL, after: cycle 1941: ...
  (24 of 24 caught)

The project's own checks of ``pce_c28`` gave:

::

  PASS  idle_power  6.2% of full standard-cell power (at most 15%)
  PASS  idle_total  34.292 mW in all with no keys (at most 38 mW)
  PASS  slvt_share  8.2% of 30358 cells (at most 28%)
  PASS  handoff build/pce_c28/handoff: 59 passed, 0 failed
  SRAM CLOCK OFFSETS PASS fast: 14 SRAMs 35.7 to 54.7 ps ahead of the register mean of 167.8 ps, 47.0 ps on average
  PASS  sram_count             14 SRAMs (expected 14)
  PASS  beside_pin             gate to clock pin 2.9 to 3.6 um (at most 10)
  LEAKAGE PASS: SS standard cells 0.2944 mW, 14 SRAMs 1.8046 mW
  PASS  breakdown  groups within 0.01 mW of power_mw in 4 runs

The floorplan check (18 of 18), the case check, the four-state reset
check, the scan shift simulation of the final netlist and both power
tables passed as well.

2 Release run
=============

R23 is ``make release`` on a clean checkout of commit f68296f, which
adds the record of R22 to the sources of R22 and changes no source of any
level. It ran the same build and steps with ``--release`` on all seven
levels, in 107 minutes, and ended with ``82 passed, 0 failed``:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_c28: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  release11
  PASS  release20
  PASS  release30
  PASS  release40

The record check passed on all seven levels, so every recorded figure
equals R22's.

3 CI
====

CI from a clean clone of commit 1704934 with an empty home folder passed
50 of 50 steps in 10.9 minutes, in five chains beside the hash checks and
the mutant proof. Its longest steps were the hash checks (``release11``
231 s, ``release20`` 235 s, ``release40`` 195 s, ``release30`` 172 s) and
the mutant proof (201 s). The chain of ``pce_c28`` (bench, case check,
flow, equivalence, early sign-off, floorplan and scan shift) took about
five and a half minutes, of which the case check took 81 s.
