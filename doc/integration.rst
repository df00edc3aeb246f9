.. ==========================================================================
.. integration.rst : notes for placing the slice in the chip
.. ==========================================================================

===================================
Cootehill-PCE integration notes
===================================

1 Block
=======

Cootehill-PCE is the ACL classification slice of the switch. The chip
carries 16 instances, one per pipeline, each between its parser on the west
and its action block on the east. The slice is one hardened ASAP7 block,
``pce``, with a die of 240.84 x 162.00 um around a core of 236.52 x
157.68 um. It holds 27,982 standard cells (run R29), 704 spare cells among
them, and 13 SRAM macros. The fragment rule revision, ``pce_eco``, has the
same outline, pins, clock tree, placement, scan chains and power grid, and
replaces ``pce`` at the chip level. The 1.2 GHz grade, ``pce_g12``, and
its revision, ``pce_g12_eco``, fill the same slot for the faster part
(section 9). The 16-candidate derivative ``pce_c16``, the power-recovered
slice ``pce_lp``, the 28-candidate derivative ``pce_c28`` and the
wide-trie derivative ``pce_wt`` are described in sections 10 to 13.

Behaviour at the ports is specified in the Cootehill-PCE interface
specification, and the design, floorplan and budgets in the Cootehill-PCE
specification. These notes cover what the chip team needs to place, clock,
reset, feed and configure the block.

2 Ports
=======

The ports, their edges and the timing that the block assumes outside each
are given in the following table. Their functions are given in the interface
specification, section 2. The drivers and loads that the block assumes at
its pins are in the constraints of the hand-off views (section 8).

============== ===== ===== ============= ==========================================
Port           Dir   Width Edge          Timing outside the block
============== ===== ===== ============= ==========================================
``clk``        in    1     south, centre 909 ps in functional mode, 10 ns in shift
``rst_n``      in    1     south, centre half a cycle, synchronous to ``clk``
``key_valid``  in    1     west          410 ps of the cycle (the parser abuts)
``key_data``   in    128   west          410 ps of the cycle
``res_valid``  out   1     east          455 ps of the cycle (the action block)
``res_data``   out   64    east          455 ps of the cycle
``scan_en``    in    1     south         0 in functional mode, half a cycle in
                                         shift
``scan_in``    in    8     south         half a cycle, shift mode only
``scan_out``   out   8     south         half a cycle, shift mode only
============== ===== ===== ============= ==========================================

The key pins lie in bit order over the middle 80% of the west edge, and the
result pins over the middle 80% of the east edge, on M4, with bit 0 at the
south end of each bus (``key_data[0]`` at y = 16.72 um, ``res_data[0]`` at
y = 17.20 um). The parser abuts the west edge, and its key pins face the
slice's key pins in the same order, so the key bus needs no routing
channel. Clock, reset and scan pins are on M5 near the centre of the south
edge. The exact pin positions are in the LEF view. The block uses M1 to M7
for signals and M8 and M9 for its power mesh, so no chip wire can cross
it.

The budgets outside the block in each mode are given in the following
table. A budget counts from the mean clock arrival at the block's registers
(section 3) and is the longest delay outside the block; the shortest is 0
in every case.

============================= ================== ================
Ports                         Functional, 909 ps Shift, 10 ns
============================= ================== ================
``key_valid``, ``key_data``   410 ps             410 ps
``res_valid``, ``res_data``   455 ps             455 ps
``rst_n``                     454.5 ps           5 ns
``scan_en``, ``scan_in``      454.5 ps           5 ns
``scan_out``                  454.5 ps           5 ns
============================= ================== ================

3 Clock
=======

The block has one clock, ``clk``, and no other clock or asynchronous input.
It builds its own clock tree from the ``clk`` pin, which the chip drives
from the end of its tree.

The input and output budgets count from the mean clock arrival at the
block's registers, which is the arrival at the ``clk`` pin plus the block's
insertion delay. The registers on port paths (key register, key clock gate,
result register) receive the clock within 30 ps of that mean. The chip must
therefore align the parser's output registers and the action block's input
registers with that mean arrival, not with the ``clk`` pin. The Liberty
views carry the insertion delay of the block's own tree and no source
latency.

The clock figures of run R29 on the routed base are given in the following
table. The arrivals and offsets from the mean come from the sign-off
command's clock check (port registers in the functional mode, all registers
in shift mode), the register skew from the flow's final report, and the
SRAM offsets from ``make sram-clock-offsets``, in one session for each
corner. The SRAM offsets are estimates, because the SRAMs have typical
views only. ``pce_eco`` has the same tree, and its figures differ by 0.1 ps
at most.

================================== ============ ============ ============
Figure                             SS           TT           FF
================================== ============ ============ ============
Mean insertion delay, registers    238.3 ps     176.5 ps     142.4 ps
Register skew                      55.4 ps                   34.7 ps
Port registers from the mean       23.5 ps      19.3 ps      17.1 ps
All registers from the mean        31.6 ps      24.8 ps      21.1 ps
SRAM clocks ahead of the registers 56.7 ps                   34.7 ps
(average, estimate)
================================== ============ ============ ============

The block assumes 27 ps of setup and 8 ps of hold uncertainty on ``clk``.
Jitter and the skew between the chip's tree and the block's port registers
must fit within them.

4 Reset
=======

``rst_n`` is synchronous and active low. The block has no synchroniser, so
the chip must drive ``rst_n`` from a register clocked by ``clk``. After
power-up ``rst_n`` must be held low for at least four edges. A reset may be
asserted at any time, also during traffic, for any number of edges.

The sender must keep ``key_valid`` low from the first edge that samples
``rst_n`` low until three edges after it samples it high again. Results of
packets sent shortly before a reset are lost, and ``res_valid`` stays low
until the first packet after reset returns. Through the reset ``res_data``
keeps the last result presented before it (interface specification,
section 6.3). The exact edges are given in the interface specification,
section 8.

Reset clears the control register and the rule staging register. It does not
clear the tables, which must all be written again before lookups are sent
(interface specification, section 4).

5 Configuration
===============

Software configures the block through the key bus. A configuration packet
(``key_data[127]`` set) reads or writes one 64-bit entry of one table. A
read returns half of the entry, as packet bit 81 selects, in the result slot
14 cycles later, and a write returns no result. A read result has hit 0 and
candidate code 31 in bits 55:51, which no lookup result carries, so the
action block must drop every result with that code. Software reads a whole
entry with two reads.
Packets take effect in key order, so a lookup sees every earlier write and
no later one. The formats and rules are given in the interface
specification, sections 3 to 7, and software must keep to the following:

- Reserved bits of a configuration packet are zero. A packet with a reserved
  bit set is discarded.
- Every table entry that lookups can reach is written after power-up and
  after each reset.
- Rule writes arrive as four 64-bit quarters of one row. The row is written,
  and becomes visible, only when its fourth quarter arrives, and a quarter
  of another row discards the staged quarters (section 6.4).
- A change without stopping lookups follows section 7. It needs spare
  candidates in each bucket that it touches and free level-2 and level-3
  trie entries.
- A port range or protocol entry written before the bank flip carries, in
  the active bank's code field, the code that its ports or protocol already
  get, because the range bounds are not banked (Cootehill-PCE
  specification, section 2.6).

6 Scan
======

The block has 8 scan chains of SDFH flops from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted at 100 MHz with ``scan_en`` high. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, and each chain begins and ends near
the south edge. The 6,896 flops of the design and its two spare flops form
six chains of 862 and two of 863 (chains 3 and 7, run R29), so one load
takes 863 shift cycles. ``pce_eco`` makes one of the spare flops its
fragment-rule bit without changing any chain, so both revisions have the
same chains and the same load length. The order of each chain, from its
input to its output, is in ``pce_scan_chains.txt`` in each revision's
hand-off folder. SDFH has an inverting output, so the chip's test
controller must take each chain's inversions from that order and the
netlist. ``scan_en`` must be 0 in functional mode.

7 Power
=======

The block has one supply pair, VDD and VSS, at 0.70 V nominal and 0.63 V at
the slow corner. It is fed from the chip's bumps directly above it, at
points on its M9 straps. The block is designed for the following bump grid:

- One VDD and one VSS bump every 40 um in both directions, with 16 um pads.
- VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um from the
  lower left corner of the core.

The core holds 24 VDD bumps and 15 VSS bumps of this grid. The block's M8
and M9 mesh repeats each net every 5.4 um with 1.7 um straps, so every pad
lies over at least two M9 straps of its net. Sign-off feeds the block at 24
VDD and 15 VSS points, one for each bump, on the strap of its net nearest
the bump's centre. The chip team must confirm this grid and its position
over the block, or give the real bump positions, before the block's drop
is taken as final.

The static drop limit is 3% of the supply on each rail, and the block is
designed for 18.9 mV (3% of 0.63 V) from its M9 feed points down to the
cells and SRAMs. Drops in a hierarchy add, so any drop in the bumps and the
chip's redistribution above the feed points is the chip's share and comes
on top of the block's.

The power and drop measured at TT are given in the following table. The
figures come from run R29, over the stretch of one key a cycle after the
table load and over the idle stretch of the idle run. The SRAM power is
the macros' Liberty power plus the specification's estimates of 3.0 mW a
rule SRAM and 1.5 mW for each other SRAM, so SRAM power, total power and
drop are estimates. The spare cells add leakage only, and ``pce_eco`` draws
0.12 mW more at one key a cycle.

================================== =================== ===================
Figure                             One key a cycle     No keys
================================== =================== ===================
Standard-cell power                16.17 mW            0.91 mW (5.6%)
SRAM power (estimate)              69.43 mW            68.65 mW
Total power (estimate)             85.60 mW            69.56 mW
Static drop, VDD (estimate)        9.99 mV (1.43%)
Static drop, VSS (estimate)        11.1 mV (1.58%)
================================== =================== ===================

With the clock running and no keys, standard-cell power must be at most 15%
of that at one key a cycle, and it is 5.6%.

8 Hand-off views
================

``make handoff`` builds the hand-off views of the base revision into
``build/pce/handoff/``, and ``make eco`` builds the same views of the
fragment rule revision into ``build/pce_eco/handoff/``. The views are given
in the following table.

========================= ====================================================================
File                      Content
========================= ====================================================================
``pce.gds``               the full layout with the standard cells merged in. The SRAMs are
                          references to their masters, which the kit gives as abstracts with
                          no layout, so the chip's GDS merge must supply them.
``pce.lef``               abstract with the outline, the signal pins, VDD and VSS as pins on
                          their M9 straps, M1 to M8 blocked over the die, and M9 blocked
                          except within 1.0 um of the supply straps
``pce.v``                 final Verilog netlist with scan chains and clock tree
``pce.spef``              parasitics extracted from the final layout
``pce_slow.lib``          timing model at SS (0.63 V, 100 C), with the tree's insertion delay
``pce_fast.lib``          timing model at FF (0.77 V, 0 C), with the tree's insertion delay
``pce_func.sdc``          constraints of the functional mode, clock propagated
``pce_shift.sdc``         constraints of the scan shift mode, clock propagated
``pce_scan_chains.txt``   the flops of each scan chain in shift order
========================= ====================================================================

Each timing model is written in a session that loads its own corner alone,
so that the fast model cannot take the slow corner's delays. The models are
written from the flow's constraints at 909 ps, which leave ``scan_en``
free, so every input has setup and hold arcs (``scan_en`` included) and
every output a clock-to-output arc. They hold no drivers at the inputs and
no source latency, so the chip's own cells at the ports are timed by the
chip. There is no timing model at TT.

The written SDC files hold only SDC commands. Their port budgets refer to
the clock pin of one of the block's registers, as the mean arrival of
section 3, so they apply with the block's netlist and not to the abstract
alone.

The LEF's M9 obstruction leaves every VDD and VSS strap open, with 1.0 um
of clearance on each side. That is the M9 spacing of the technology LEF for
shapes over 1.0 um wide that run alongside each other for more than 1.8 um.
The straps are 1.0 um apart, so no obstruction remains between them, and
M9 stays blocked along the die edges. The chip connects to the straps from
its bumps at the feed points of section 7. The chip's own grid tools have
not yet been tried on the abstract.

``make handoff-check`` and ``make eco-handoff-check`` hold each folder to
the pins, layers, supplies, corners, arcs and constraints that these notes
give (verification plan, section 12.2).

9 The 1.2 GHz grade
===================

The 1.2 GHz grade, ``pce_g12``, and its fragment-rule revision,
``pce_g12_eco``, fill the same slot of the chip as ``pce``. They have the
same die, the same pins at the same places on the same layers, the same
macros and power grid and the same feed points, so the chip takes either
grade in the same place (Cootehill-PCE specification, section 12). The
hand-off check of each grade compares its LEF abstract with the 1.1 routed
layout and finds the die and all 215 pins equal.

The grade runs ``clk`` at 833 ps in functional mode and at 10 ns in shift.
The key and result budgets stay absolute, because the parser and the action
block keep their own timing. Reset and scan get half the period, as for the
1.1 GHz grade. The budgets are given in the following table.

============================= ================== ================
Ports                         Functional, 833 ps Shift, 10 ns
============================= ================== ================
``key_valid``, ``key_data``   410 ps             410 ps
``res_valid``, ``res_data``   455 ps             455 ps
``rst_n``                     416.5 ps           5 ns
``scan_en``, ``scan_in``      416.5 ps           5 ns
``scan_out``                  416.5 ps           5 ns
============================= ================== ================

``make g12-handoff`` builds the grade's views into
``build/pce_g12/handoff/``, and ``make g12-eco`` those of its revision into
``build/pce_g12_eco/handoff/``, with the same files as section 8. The
timing models are written from the grade's layout constraints at 833 ps.
Those constraints add setup uncertainty at two groups of inner registers,
to keep a reserve for the metal-only revision, which changes no arc at the
ports. The registers on port paths receive the clock within 19.1 ps of the
mean at SS in run R28 (at most 41.65 ps).

The grade draws more power at its faster clock, and the SRAM estimates
scale with it (3.3 mW a rule SRAM and 1.65 mW for each other SRAM). The
figures of run R28 at TT are given in the following table. SRAM power,
total power and drop are estimates.

================================== =================== ===================
Figure                             ``pce_g12``         ``pce_g12_eco``
================================== =================== ===================
Standard-cell power, one key       17.88 mW            18.01 mW
a cycle
Standard-cell power, no keys       1.02 mW (5.7%)      1.02 mW (5.7%)
SRAM power (estimate)              75.83 mW            75.83 mW
Total power (estimate)             93.71 mW            93.84 mW
Static drop, VDD (estimate)        9.45 mV (1.35%)     9.73 mV (1.39%)
Static drop, VSS (estimate)        11.6 mV (1.66%)     11.8 mV (1.68%)
================================== =================== ===================

The grade's scan chains hold the same 6,898 flops in chains of 862 and 863,
in an order of their own, which ``pce_scan_chains.txt`` in its hand-off
folder gives.

10 The 16-candidate derivative
==============================

The derivative ``pce_c16`` is a slice of its own for line cards that need
16 rules a bucket (Cootehill-PCE specification, section 13). It has the
ports, pin names, pin layers, pin order, packet and result formats,
latency of 14 cycles and scan ports of ``pce``, and runs ``clk`` at 909 ps
with the budgets of section 3. It is not a drop-in for ``pce``: its die is
215.35 x 144.99 um (31,224 um2), so its pins stand at other places along
the same edges. The key bus runs on the west edge from ``key_data[0]`` at
y = 14.94 um to ``key_valid`` at y = 130.04 um, the result bus on the east
edge from ``res_data[0]`` at y = 15.37 um to ``res_valid`` at y =
129.61 um, and ``rst_n`` and ``clk`` sit at x = 118.43 and 119.44 um on the
south edge, beside the scan ports. The LEF abstract in its hand-off folder
gives every pin.

Function differs from ``pce`` in two ways that software sees (interface
specification, sections 4, 5.1 and 5.5). Rule candidates 16 to 31 are
beyond the table, so each bucket holds 16 rules and the rule index of a
hit names candidates 0 to 15. Control register bit 3, ``frag_rule``, is
written and read as in ``pce_eco``, and reset clears it, so the derivative
behaves as the base until software sets it. The derivative carries no
spare cells: a later change of the rule is a new base-layer revision.

``make c16-handoff`` builds its views into ``build/pce_c16/handoff/``, with
the files of section 8. Its scan chains hold 6,298 flops in chains of 787
and 788. The feed points follow the chip's 40 um bump grid over the
derivative's core, 20 for VDD and 15 for VSS, and are listed in
``signoff/pce_c16.toml``. The figures of run R27 at TT are given in the
following table. SRAM power, total power and drop are estimates.

================================== ===================
Figure                             ``pce_c16``
================================== ===================
Standard-cell power, one key       13.47 mW
a cycle
Standard-cell power, no keys       0.87 mW (6.5%)
SRAM power (estimate)              56.96 mW
Total power (estimate)             70.44 mW
Static drop, VDD (estimate)        10.9 mV (1.56%)
Static drop, VSS (estimate)        11.8 mV (1.68%)
================================== ===================

The registers on port paths receive the clock within 19.6 ps of the mean
at SS (at most 45.45 ps).

11 The power-recovered slice
============================

``pce_lp`` is a drop-in replacement of ``pce`` for new tapeouts
(Cootehill-PCE specification, section 14). Its die, pins, pin layers,
pin order, ports, formats, latency of 14 cycles, clock budgets of section 3,
scan ports, supply straps and feed points are those of ``pce``, which its
hand-off check compares with the slice's views. Each of its 13 SRAMs is
clocked only in the cycles that a lookup or a configuration access needs
it, and a trie level that the walk has left is not clocked. Control
register bit 3, ``frag_rule``, is written and read as in ``pce_eco``
(interface specification, sections 5.1 and 5.5), and reset clears it, so
the slice behaves as the base until software sets it. It carries no spare
cells, so a later change of the rule is a new base-layer revision.

``make lp-handoff`` builds its views into ``build/pce_lp/handoff/``, with
the files of section 8. Its scan chains hold 6,965 flops in chains of 870
and 871. The chip's power for its 16 slices at TT, from run R29 for
``pce`` and run R27 for ``pce_lp``, is given in the following table. SRAM
power is the macros' Liberty power plus the specification's estimates, so
the totals are estimates.

================================== =========== =========== =========== ===========
Figure                             ``pce``     16 slices   ``pce_lp``  16 slices
================================== =========== =========== =========== ===========
One key a cycle, standard cells    16.17 mW    258.8 mW    13.85 mW    221.7 mW
One key a cycle, total (estimate)  85.60 mW    1,369.6 mW  78.27 mW    1,252.3 mW
No keys, standard cells            0.91 mW     14.6 mW     0.86 mW     13.8 mW
No keys, total (estimate)          69.56 mW    1,113.0 mW  31.04 mW    496.6 mW
Static drop, VDD (estimate)        1.43%                   1.49%
Static drop, VSS (estimate)        1.58%                   2.22%
================================== =========== =========== =========== ===========

An idle pipeline's slice of ``pce_lp`` still draws the specification's
28.5 mW of SRAM estimates, which are fixed figures, and 1.68 mW of SRAM
leakage. The clock input carries one more buffer, the SRAM clock spine
beside the root (specification, section 14.3), so its capacitance in the
slow view is 21.59 fF (run R27) against ``pce``'s 14.53 fF (run R29).

12 The 28-candidate derivative
==============================

The derivative ``pce_c28`` is a slice of its own for line cards that need
28 rules a bucket (Cootehill-PCE specification, section 15). It is built on
``pce_lp`` and has its ports, pin names, pin layers, pin order, packet and
result formats, latency of 14 cycles, scan ports and SRAM clock gating. It
runs ``clk`` at 909 ps with the budgets of section 3. It is not a drop-in
for ``pce`` or ``pce_lp``: its die is 250.56 x 168.48 um (42,214 um2)
around a core of 246.24 x 164.16 um, so its pins stand at other places
along the same edges. The key bus runs on the west edge from
``key_data[0]`` at y = 17.39 um to ``key_valid`` at y = 151.12 um, the
result bus on the east edge from ``res_data[0]`` at y = 17.87 um to
``res_valid`` at y = 150.59 um, and ``rst_n`` and ``clk`` sit at x = 124.76
and 125.77 um on the south edge, beside the scan ports. The LEF abstract in
its hand-off folder gives every pin.

Function differs from ``pce_lp`` in the candidate range alone (interface
specification, sections 4 and 5.5). Each bucket holds 28 rules, the rule
index of a hit names candidates 0 to 27, and candidates 28 to 31 are beyond
the table. Control register bit 3, ``frag_rule``, is written and read as in
``pce_lp``, and reset clears it. The derivative carries no spare cells, so
a later change of the rule is a new base-layer revision.

``make c28-handoff`` builds its views into ``build/pce_c28/handoff/``, with
the files of section 8. Its scan chains hold 7,386 flops in chains of 923
and 924. The feed points follow the chip's 40 um bump grid over the
derivative's core, 24 for VDD and 24 for VSS, and are listed in
``signoff/pce_c28.toml``. The power and drop of a slice and of the chip's
16 slices at TT, from run R27, are given in the following table.
SRAM power includes the specification's estimates of 3.0 mW a rule SRAM
and 1.5 mW for each other SRAM, so the totals and the drop are estimates.

================================== =========== =========== =========== ===========
Figure                             ``pce_lp``  16 slices   ``pce_c28`` 16 slices
================================== =========== =========== =========== ===========
One key a cycle, standard cells    13.85 mW    221.7 mW    15.78 mW    252.5 mW
One key a cycle, total (estimate)  78.27 mW    1,252.3 mW  86.33 mW    1,381.2 mW
No keys, standard cells            0.86 mW     13.8 mW     0.91 mW     14.6 mW
No keys, total (estimate)          31.04 mW    496.6 mW    34.22 mW    547.5 mW
Static drop, VDD (estimate)        1.49%                   2.64%
Static drop, VSS (estimate)        2.22%                   2.01%
================================== =========== =========== =========== ===========

With no keys the standard cells draw 5.8% of their power at one key a
cycle, against the limit of 15%, and the total stays within the
specification's 38.0 mW. An idle slice still draws the 31.5 mW of SRAM
estimates, which are fixed figures, and 1.80 mW of SRAM leakage.

The static drop of run R27 is 18.5 mV (2.64%) on VDD and 14.1 mV (2.01%) on
VSS, both at the clock tree's root buffer, as sign-off measures it at TT,
where 3% of 0.70 V is 21.0 mV. Both lie within the 18.9 mV (3% of 0.63 V)
that section 7 gives as the block's design figure, which leaves the chip
0.4 mV on VDD and 4.8 mV on VSS of that figure. Drops in a hierarchy add,
and against the 21.0 mV at TT the chip's share above the feed points is
2.5 mV on VDD and 6.9 mV on VSS. On VDD that is much less than ``pce`` and
``pce_lp`` leave. These figures rest on the SRAM estimates.

The clock figures of run R27 are given in the following table, from the
sign-off command's clock check (port registers in the functional mode).

================================== ============ ============ ============
Figure                             SS           TT           FF
================================== ============ ============ ============
Mean insertion delay, registers    260.6 ps     194.5 ps     159.0 ps
Port registers from the mean       15.9 ps      10.1 ps      7.1 ps
================================== ============ ============ ============

The 269 registers on port paths receive the clock within 15.9 ps of the
mean at every corner, against the specification's 45.45 ps. The worst hold
slack at FF is +10.4 ps on an inner scan hop, after the 8 ps of hold
uncertainty. The repair after routing keeps 10 ps of hold margin in the
derivative, because sign-off read 2 ps less hold than the flow on the key
inputs at FF (run C2). Skew between the chip's tree and the block's port
registers must still fit within the 8 ps of hold uncertainty, as for
``pce``.

13 The wide-trie derivative
===========================

The derivative ``pce_wt`` is a slice of its own for tables with more
prefixes a field than ``pce_lp``'s tries hold (Cootehill-PCE
specification, section 16). It is built on ``pce_lp`` and has its ports,
pin names, pin layers, pin order, packet and result formats, latency of
14 cycles, 24 candidates, scan ports and SRAM clock gating. It runs
``clk`` at 909 ps with the budgets of section 3. It is not a drop-in for
``pce`` or ``pce_lp``: its die is 269.57 x 181.17 um (48,838 um2) around a
core of 265.25 x 176.85 um, so its pins stand at other places along the
same edges. The key bus runs on the west edge from ``key_data[0]`` at
y = 18.68 um to ``key_valid`` at y = 162.49 um, the result bus on the east
edge from ``res_data[0]`` at y = 19.21 um to ``res_valid`` at
y = 161.92 um, and ``rst_n`` and ``clk`` sit at x = 120.78 and 121.74 um
on the south edge, beside the scan ports. The LEF abstract in its
hand-off folder gives every pin.

For software the derivative differs from ``pce_lp`` in the rows of tables
1 to 6 alone (interface specification, section 9). Each row holds 128
bits. A configuration packet with bit 82 set writes a high half into that
level's staging register, and the next write with bit 82 clear to the same
table writes the whole row. Reads take bits 82 and 81 as the quarter.
Software that writes only low halves and never sets bit 82 sees
``pce_lp``'s results in the same slots, since a zero high half leaves the
entry as it was. A driver that builds wide rows writes each high half
just before its low half, may interleave pairs for different levels and
translators freely, and keeps the hitless order of section 7 of the
interface specification. A staged half that reset discards must be
written again.

``make wt-handoff`` builds its views into ``build/pce_wt/handoff/``, with
the files of section 8. Its scan chains hold 7,378 flops in chains of 922
and 923. The feed points follow the chip's 40 um bump grid over the
derivative's core, 28 for VDD and 24 for VSS, and are listed in
``signoff/pce_wt.toml``. The power and drop of a slice and of the chip's
16 slices at TT, from run R27, are given in the following table.
SRAM power includes the specification's estimates (3.0 mW a rule SRAM,
2.0 mW a 256 x 128 SRAM and 1.5 mW for the action SRAM), so the totals
and the drop are estimates.

================================== =========== =========== =========== ===========
Figure                             ``pce_lp``  16 slices   ``pce_wt``  16 slices
================================== =========== =========== =========== ===========
One key a cycle, standard cells    13.85 mW    221.7 mW    15.22 mW    243.4 mW
One key a cycle, total (estimate)  78.27 mW    1,252.3 mW  82.70 mW    1,323.1 mW
No keys, standard cells            0.86 mW     13.8 mW     0.94 mW     15.1 mW
No keys, total (estimate)          31.04 mW    496.6 mW    34.12 mW    545.9 mW
Static drop, VDD (estimate)        1.49%                   1.41%
Static drop, VSS (estimate)        2.22%                   1.40%
================================== =========== =========== =========== ===========

With no keys the standard cells draw 6.2% of their power at one key a
cycle, against the limit of 15%, and the total stays within the
specification's 38.0 mW. The static drop of run R27 is 9.8 mV on VSS and
9.9 mV on VDD, which leaves the chip 9.1 mV and 9.0 mV of the 18.9 mV
design figure of section 7.

The clock figures of run R27 are given in the following table, from the
sign-off command's clock check (port registers in the functional mode).

================================== ============ ============ ============
Figure                             SS           TT           FF
================================== ============ ============ ============
Mean insertion delay, registers    243.9 ps     182.3 ps     148.5 ps
Port registers from the mean       12.3 ps      10.6 ps      9.5 ps
================================== ============ ============ ============

The 271 registers on port paths receive the clock within 12.3 ps of the
mean at every corner, against the specification's 45.45 ps. The worst hold
slack at FF is +10.5 ps on an inner scan hop, after the 8 ps of hold
uncertainty. Skew between the chip's tree and the block's port registers
must still fit within the 8 ps of hold uncertainty, as for ``pce``.

14 Status
==========

Release 4.0 holds six levels: ``pce`` and ``pce_eco`` as released in 1.1,
``pce_g12`` and ``pce_g12_eco`` as released in 2.0, the derivative
``pce_c16`` as released in 3.0, and the power-recovered slice ``pce_lp``.
``make signoff RECORD=1`` on a clean checkout of commit 0e39e67 gave a
sign-off pass for all six (run R20), and ``make release`` on a clean
checkout of commit b3ffc76 gave the same at the release bars (run R21).
The 1.1, 2.0 and 3.0 levels are byte-equal to those releases, which runs
R14 and R15 (1.1), R16 and R17 (2.0) and R18 and R19 (3.0) signed off.
The outline, the pins, the pin order and the power grid of ``pce_lp`` and
of the four levels of 1.1 and 2.0 are those of release 1.0, and their
``CANDIDATES`` is 24. The derivative has its own outline and 16
candidates (section 10). SRAM timing, SRAM power and the drop rest on
typical-only SRAM views and are estimates. Release 1.0 is rebuilt from
commit 2d379ae.

Release 5.0 adds the 28-candidate derivative ``pce_c28`` (section 12), and
holds seven levels. ``make signoff RECORD=1`` on a clean checkout of commit
1704934 gave a sign-off pass for all seven (run R22), and ``make release``
on a clean checkout of commit f68296f gave the same at the release bars
(run R23). The 4.0 level is byte-equal to release 4.0, which R20 and R21
signed off.

Release 6.0 adds the wide-trie derivative ``pce_wt`` (section 13), and
holds eight levels. ``make signoff RECORD=1`` on a clean checkout of commit
bd56ac2 gave a sign-off pass for all eight (run R24), and ``make
release`` on a clean checkout of commit 424a27d gave the same at the
release bars (run R25). The levels of releases 1.1 to 5.0 are byte-equal
to those releases.

The sources after commit f90f333 change every level. The result register's
clock gate is closed while reset acts, so ``res_data`` keeps the last
result presented through a reset (section 4). The M5 straps of
``pce_c28`` keep their pitch of 5.4 um east of the comparator band, the
routed ``pce`` keeps its match-net reserve by threshold swaps, and the
spares of ``pce_eco`` are assigned as sections 8.4 and 10.2 of the
Cootehill-PCE specification describe. None of this changes a die, pin, format
or latency. The layouts of these sources are therefore not byte-equal to
any release. The releases are built from a checkout of commit f90f333,
where ``make release11-unchanged`` to ``make release50-unchanged`` check
releases 1.1 to 5.0 against their hashes.

``make signoff RECORD=1`` on a clean checkout of commit 7c5f9f3 (run R27)
built every level from these sources, and the figures of ``pce_c16``,
``pce_lp``, ``pce_c28`` and ``pce_wt`` in these notes come from it unless
they name another run. The sign-off command passed on all eight levels in
that run. The SRAM clock leads of ``pce_c28`` and ``pce_wt`` stand as
listed misses, given in the list below.

The spare sets of both grades were then mapped again from the current RTL,
and the 1.1 GHz revision now puts a spare buffer on each long net of the
new logic, which changes the layouts of the four levels of the two grades.
Their figures come from run R28 for ``pce_g12`` and ``pce_g12_eco`` (the
two grades' steps of ``make signoff RECORD=1`` on a clean checkout of
commit 70d6fac) and from run R29 for ``pce`` and ``pce_eco`` (the 1.1 GHz
grade's steps on a clean checkout of commit 00dbdf3). The sign-off command
passed on all four levels in those runs.

The base carries 704 spare cells and 100 tie cells for the fragment rule,
placed beside the comparators (Cootehill-PCE specification, section 10.1).
They have tied inputs and open outputs and change nothing that the chip
sees. The fragment rule revision, ``pce_eco``, is wired from them in metal
alone. It keeps the outline, the pins, the clock tree, every base cell in
its place, the fill and the power grid of ``pce``, which its sign-off's
frozen check confirmed, and changes only signal wires and vias on M1 to
M7. Its timing views differ from the base's only on the paths into the
first tree level and into the C10 configuration field, inside the block,
and its functional difference is control register bit 3 (interface
specification, sections 5.1 and 5.5). Its scan chains are the base's.

The following are still open and can change what the chip sees:

- The latency is 14 cycles. Using one of the two spare cycles for timing
  would change it and the reset edges of the interface specification.
- The bump grid of section 7 is this block's assumption until the chip team
  confirms it.
- The LEF with its supply straps open on M9 (section 8) has not been
  tried with the chip's grid tools.
- The static drop of ``pce_c28`` on VDD, 18.5 mV in run R27, leaves the
  chip 0.4 mV of the block's design figure of section 7 and 2.5 mV at TT
  (section 12).
- ``pce_wt``'s source trie holds 599 of the 600-prefix test set with room
  kept for a hitless change (Cootehill-PCE specification, section 16.1).
- Four SRAMs of ``pce_wt`` (rule SRAMs 0, 3 and 4 and the action SRAM) and
  two of ``pce_c28`` (the action SRAM and rule SRAM 6) come 23.0 to 30.6 ps
  early at FF in run R27, less than the 33 ps that the SRAM clock lead step
  asks. All six hang on the SRAM clock spine and stand as listed misses of
  the sign-off. The flow's hold repair makes up the rest at their inputs,
  and hold passes at every corner (Cootehill-PCE specification, sections
  15.5 and 16.6).
