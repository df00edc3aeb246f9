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
``pce``, with an estimated die of 254 x 169 um. The fragment rule revision,
``pce_eco``, has the same outline, pins, clock tree and power grid, and
replaces ``pce`` without change at the chip level.

Behaviour at the ports is specified in the Cootehill-PCE interface
specification, and the design, floorplan and budgets in the Cootehill-PCE
specification. These notes cover what the chip team needs to place, clock,
reset, feed and configure the block.

2 Ports
=======

The ports, their edges and the timing that the block assumes outside each
are given in the following table. Their functions are given in the interface
specification, section 2. The drivers and loads that the block assumes at
its pins are in ``constraints/ports.sdc``.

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
result pins over the middle 80% of the east edge, on M4. Clock, reset and
scan pins are on M5. The exact pin positions are in the LEF view. The block
uses M1 to M7 for signals and M8 and M9 for its power mesh, so no chip wire
can cross it.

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
registers with that mean arrival, not with the ``clk`` pin. The insertion
delay is reported by the block's timing views and has not been measured yet.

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
until the first packet after reset returns. The exact edges are given in the
interface specification, section 8.

Reset clears the control register and the rule staging register. It does not
clear the tables, which must all be written again before lookups are sent
(interface specification, section 4).

5 Configuration
===============

Software configures the block through the key bus. A configuration packet
(``key_data[127]`` set) reads or writes one 64-bit entry of one table. A
read returns the entry in the result slot 14 cycles later, and a write
returns no result, so software knows which result slots carry read data.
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
``scan_out[7:0]``, shifted at 100 MHz with ``scan_en`` high. Each chain
begins and ends near the south edge. With about 7,000 flops a chain holds
about 875 (estimate). SDFH has an inverting output, so the chip's test
controller must take each chain's inversions from the netlist's chain order.
``scan_en`` must be 0 in functional mode.

7 Power
=======

The block has one supply pair, VDD and VSS, at 0.70 V nominal and 0.63 V at
the slow corner. It is fed from the chip's bumps directly above it, at
points on its M9 straps. The block is designed for the following bump grid:

- One VDD and one VSS bump every 40 um in both directions, with 16 um pads.
- VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um from the
  lower left corner of the core, 24 of each on the estimated core.
- M9 straps of each net every 10.8 um, so that any pad lies over a strap of
  its net.

The chip team must confirm this grid and its position over the block, or
give the real bump positions, before the drop is signed off.

The static drop limit is 3% of the supply on each rail, and the block is
designed for 18.9 mV (3% of 0.63 V) from its M9 feed points down to the
cells and SRAMs. Drops in a hierarchy add, so any drop in the bumps and the
chip's redistribution above the feed points is the chip's share and comes
on top of the block's.

The SRAMs are estimated at 28.5 mW (six at 3.0 mW and seven at 1.5 mW). The
standard-cell power, at one key a cycle and with no keys, has not been
measured yet. With the clock running and no keys, standard-cell power is to
be at most 15% of that at one key a cycle.

8 Hand-off views
================

Make builds the hand-off views of each revision into ``build/pce/handoff/``
and ``build/pce_eco/handoff/``. The folder and the file names are to be
confirmed by the flow. The views are given in the following table.

========= ====================================================================
View      Content
========= ====================================================================
GDS       the full layout, with the standard cells and SRAMs merged in
LEF       outline, pins, obstructions and the M9 supply straps
Liberty   pin timing at the SS, TT and FF corners, with the insertion delay
Netlist   final Verilog netlist with scan chains and clock tree
SPEF      parasitics extracted from the final layout
SDC       constraints of the functional and shift modes
========= ====================================================================

9 Status
========

Nothing is signed off yet. The RTL, the reference model, the testbench and
the layout flow are being written, and no synthesis, layout or sign-off run
has been made. No figure in the specification has been measured, the
hand-off views do not exist yet, and the outline is not locked.

The following are still open and can change what the chip sees:

- ``CANDIDATES`` is chosen after the first synthesis among 16, 20 and 24. A
  value other than 24 lowers the rule capacity and changes the candidate
  range of the interface specification.
- The latency is 14 cycles. Using one of the two spare cycles for timing
  would change it and the reset edges of the interface specification.
- The bump grid of section 7 is this block's assumption until the chip team
  confirms it.
