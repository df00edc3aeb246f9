.. ==========================================================================
.. 022-release-6.0.rst : record and release runs of release 6.0
.. ==========================================================================

==========================================
R24, R25 Release 6.0, eight levels
==========================================

1 Record run
============

R24 is ``make signoff RECORD=1`` on a clean checkout of commit bd56ac2,
with an empty build folder. It built the 1.1 GHz slice, the 1.2 GHz grade,
the three derivatives and the power-recovered slice, ran the 1.1 GHz grade
with ``pce_c16`` and ``pce_c28`` in one lane beside the 1.2 GHz grade,
``pce_lp`` and ``pce_wt`` in the other, and wrote ``runs/signoff.csv``. It
took 124 minutes and ended with ``97 passed, 0 failed``. The command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_c28: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS pce_wt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rows of the seven released levels in the new ``runs/signoff.csv`` equal
those that R22 recorded, byte for byte, and ``release11``, ``release20``,
``release30``, ``release40`` and ``release50`` found the synthesized
netlists and the routed netlists and DEFs of the five releases equal to
their hashes. The synthesized netlist and final DEF of ``pce_wt`` equal
those of run W3 (run record 021). The faults check of ``pce_c28`` caught
25 of 25, the new P11 merge fault among them.

Some lines of ``pce_wt``'s sign-off report follow. Slack at SS and FF, func
mode:

::

  setup/func/SS | 0.044302 ns (at least 0), u_ingress.key[83]$_DFF_P_/QN to u_slot_t1.lookup_out[11]$_DFF_P_/D
  setup/func/FF | 0.2516 ns (at least 0), rst_n to u_ingress.accepted$_SDFF_PP0_/D
  hold/func/SS  | 0.03692 ns (at least 0), g_tree_stage[11].u_slot.config_out[71]$_DFF_P_/QN to u_priority.action_index[5]$_DFF_P_/SI
  hold/func/FF  | 0.008315 ns (at least 0), u_destination_ports.g_entry[16].stored[13]$_DFF_P_/QN to u_destination_ports.g_entry[22].stored[19]$_DFF_P_/SI
  port_skew/func/SS/clk | 0.012187 ns (at most 0.04545), 0 of 270 port registers over

Drop, power, size and goals at TT:

::

  drop/VDD | 0.97386 % (at most 3), 6.82 mV at clkbuf_0__09758_ (178.74, 80.19)
  drop/VSS | 1.0649 % (at most 3), 7.45 mV at u_rule_array.g_sram[2].row[164]$_DFF_P_ (159.273, 7.56)
  total    | 82.43 mW on the run test=workload,cases=wt, mode func, corner TT
  cells    | 26570 cells (at most 49000), buffers and ties aside; 49000 planned
  die_area_um2/min | 48838 (at least 45900)
  die_area_um2/max | 48838 (at most 50800)
  bench_max_latency_cycles | 14 (at most 16)

Coverage, mutants and planted faults:

::

  lines    | 100 % (at least 90), 240 of 240 covered
  branches | 100 % (at least 90), 68 of 68 covered
  all      | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 4 set aside)
  control  | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
  wt_staging_shared | caught by bench:run/test=staging,cases=wt: BENCH FAIL, after: cycle 1940:
                      expected res_data c27d3e2d65604de6 (lookup of edge 1926), got c252497363dc75f2
  wt_staging_kept   | caught by bench:run/test=staging,cases=wt: BENCH FAIL, after: cycle 1279: ...
  (27 of 27 caught)

The project's own checks of ``pce_wt`` gave:

::

  PASS  idle_power  5.3% of full standard-cell power (at most 15%)
  PASS  idle_total  33.971 mW in all with no keys (at most 38 mW)
  PASS  slvt_share  8.2% of 32146 cells (at most 28%)
  PASS  trie_stacks            3 sub-columns in walk order, each source above destination in one line
  PASS  handoff build/pce_wt/handoff: 59 passed, 0 failed
  SRAM CLOCK OFFSETS PASS fast: 13 SRAMs 33.4 to 48.6 ps ahead of the register mean of 143.6 ps, 42.0 ps on average
  PASS  beside_pin             gate to clock pin 3.1 to 3.7 um (at most 10)
  LEAKAGE PASS: SS standard cells 0.2858 mW, 13 SRAMs 1.6757 mW
  PASS  breakdown  groups within 0.01 mW of power_mw in 4 runs

The floorplan check (19 of 19), the case check, the four-state reset
check, the scan shift simulation of the final netlist and both power
tables passed as well.

2 Released levels
=================

Two findings on released levels were mended without changing their
layouts. The slice's SRAM clock step (``flow/sram_clock_attach.tcl``)
now stops with the pin and corner named on an arrival that does not
parse, where it had left the register out of the mean or compared the
branch as text (commit 69caf56). ``make release11-unchanged``,
``release30-unchanged`` and ``release20-unchanged`` passed on a copy of
ad9e00f with the change. On the slice's tree database, with the timer's
report replaced by one that does not parse, the step stopped:

::

  attach stopped: sram_clock_attach: no rising arrival of clk at clkbuf_leaf_2_clk/A at the fast corner: Clock (clk ^) r 12.3x:14.0 f ---:---

``pce_c28`` gained the planted fault ``c28_p11_merge_tie`` (commit
ad9e00f), ties broken toward candidates 26 and 27 where P11 merges them
with 24 and 25. On a copy of 056c87e with the patch, the bench's
``priority`` run failed at cycle 1998, the lookup of edge 1984, and the
other 14 bench items passed. R24's faults check caught it with the same
run.

3 CI
====

CI from a clean clone of commit 424a27d with an empty home folder passed
58 of 58 steps in 9.4 minutes, in six chains beside the hash checks and
the mutant proof. Its longest steps were the hash checks (``release11``
236 s, ``release20`` 251 s, ``release30`` 165 s, ``release40`` 194 s,
``release50`` 232 s), ``pce_wt``'s case check and replay (167 s) and the
mutant proof (159 s). ``pce_wt``'s chain took its bench (17 s), flow
through global placement (61 s), equivalence (10 s), early sign-off
(127 s), floorplan check and scan shift.

4 Release run
=============

R25 is ``make release`` on a clean checkout of commit 424a27d, which adds
the record of R24 and the documents to the sources of R24 and changes no
source of any level. It ran the same build and steps with ``--release`` on
all eight levels, in 129 minutes, and ended with ``97 passed, 0
failed``:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_c16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_c28: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pce_wt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  release11
  PASS  release20
  PASS  release30
  PASS  release40
  PASS  release50

The record check passed on all eight levels, so every recorded figure
equals R24's.

