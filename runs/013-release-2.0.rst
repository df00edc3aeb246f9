.. ==========================================================================
.. 013-release-2.0.rst : record and release runs of release 2.0
.. ==========================================================================

=========================================
R16, R17 Release 2.0, four levels
=========================================

1 Record run
============

R16 is ``make signoff RECORD=1`` on a clean checkout of commit 1e8c6b2,
with an empty build folder. It built the 1.1 GHz grade and then the
1.2 GHz grade, ran the two grades' steps side by side, and wrote
``runs/signoff.csv``. It took 60.5 minutes, beside a CI run on another
checkout. The command gave:

::

  SIGNOFF PASS pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS pce_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pce_g12_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

42 of its 43 steps passed. ``reset_x_eco_g12`` failed before it simulated
anything:

::

  FileNotFoundError: [Errno 2] No such file or directory: 'design.json'
  make[1]: *** [flow/eco.mk:176: eco-reset-x] Error 1

The four-state reset check read its file list from ``design.json``, which
the grade's patched copy does not hold. The check now takes the design
description that make names (commit 09eb595), and passed on all four
levels there.

The rows of ``pce`` and ``pce_eco`` in the new ``runs/signoff.csv`` equal
those that R14 recorded, and ``release11`` found the 1.1 GHz grade's
synthesized netlist and both routed netlists and DEFs equal to release
1.1's. The grade's layouts are byte-equal to trials G4 and GE5 (run record
012).

Some lines of the grade's sign-off reports follow. Slack of ``pce_g12`` at
each corner, func mode:

::

  setup/func/SS | 0.043613 ns (at least 0), u_source_trie.g_level[1].fields_address[25]$_DFF_P_/QN to u_source_trie.g_level[2].g_child.read_code[0]$_DFF_P_/D
  setup/func/FF | 0.25717 ns (at least 0), rst_n to u_ingress.accepted$_SDFF_PP0_/D
  hold/func/SS  | 0.028238 ns (at least 0), key_data[10] to u_ingress.key[10]$_DFF_P_/D
  hold/func/FF  | 0.008146 ns (at least 0), key_data[10] to u_ingress.key[10]$_DFF_P_/D
  port_skew/func/SS/clk | 0.018752 ns (at most 0.04165), 0 of 209 port registers over

Drop and power of ``pce_g12`` at TT:

::

  drop/VDD | 1.6734 % (at most 3), 11.7 mV at u_rule_array.g_sram[1].row[166]$_DFF_P_ (132.489, 81.27)
  drop/VSS | 1.9111 % (at most 3), 13.4 mV at u_rule_array.g_sram[2].row[190]$_DFF_P_ (131.679, 5.94)
  total    | 93.63 mW on the run test=workload, mode func, corner TT
  period/clk | the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.833 ns

Frozen check, goals and planted faults of ``pce_g12_eco``:

::

  frozen | ports, pins, pin_order, outline, clock_tree | 0 changes
  frozen | placement, base_layers                      | 0 changes
  frozen | layer/V7, layer/M8, layer/V8, layer/M9      | 0 changes
  cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 912
  goals  | eco_cells_changed | 0 (at most 400)
  faults | 12 of 12 caught by bench:run/test=fragment,cases=cases
  setup/func/SS | 0.026904 ns, u_slot_r9.config_out[79]$_DFF_P_/QN to u_slot_c10.config_out[50]$_DFF_P_/D

The own checks of the grade gave:

::

  PASS  idle_power  6.3% of full standard-cell power (at most 15%)        pce_g12
  PASS  idle_power  6.2% of full standard-cell power (at most 15%)        pce_g12_eco
  PASS  slvt_share  5.3% of 27566 cells (at most 28%)
  PASS  reference_macros  13 of 13 macros at the reference location and orientation
  PASS  reference_pins    215 of 215 pins with the reference layer, location and shape
  PASS  handoff build/pce_g12/handoff: 61 passed, 0 failed
  MATCH SLACK PASS worst 85.6 ps (at least 50 ps)                         pce_g12
  MATCH SLACK PASS worst 44.2 ps (at least 0 ps)                          pce_g12_eco
  SRAM CLOCK OFFSETS PASS fast: 13 SRAMs 14.0 to 26.8 ps ahead of the register mean of 132.1 ps

The mutants drawn for ``pce_eco`` were caught 29 of 30 (the bar is 85%):

::

  survivor 25 (all): pce.sv:262: 'config_valid[ACCESS_STAGE] & !config_slot[ACCESS_STAGE].write'
  stuck at 1 in 'config_valid[ACCESS_STAGE] & !config_slot[ACCESS_STAGE].write & (source_read | destination_read)',
  in the logic of trie_load

It was not drawn in R14, nor for ``pce_g12_eco`` in R16. The verification
plan, section 14, gives why it looks equivalent at the ports, and it stays
listed.

2 Release run
=============

R17 is ``make release`` on a clean checkout of commit 09eb595, which adds
the record of R16, the mended reset check and the grade's layout picture to
the sources of R16. It ran the same build and steps with ``--release`` on
all four levels, in 59.6 minutes, and ended with ``43 passed, 0 failed``:

::

  SIGNOFF PASS pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pce_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS pce_g12_eco: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  reset_x_eco_g12
  PASS  release11

The record check passed on all four levels, and every figure equals R16's
but one. ``pce_g12_eco`` drew the survivor of ``pce_eco`` this time, and
caught 29 of 30 mutants (96.7%, the bar is 85%), where R16 caught 30 of 30.
Nothing failed and nothing was waived. Simulation with cell delays was not
run, as before.

3 CI
====

``.ci/run`` on a clean clone with an empty home folder passed 24 of 24
steps, the grade's ten among them, in 21 minutes at commit 1e8c6b2 (beside
R16) and in 13 minutes at commit 1ed8b36, which changes only documents and
run records after R17.
