.. ==========================================================================
.. 003-first-placement.rst : first placement of the full design
.. ==========================================================================

================================
R3 First placement
================================

The committed flow took the full RTL through synthesis, floorplan, scan
flop swap, first placement, chain stitching and timing-driven placement
with 8 threads. The main figures are given in the following table.

=========================== ===========================================
Item                        Result
=========================== ===========================================
Synthesized cells           21,031 (6,883 registers)
Core and die                236.52 x 157.68 um and 240.84 x 162.00 um
Utilization                 48.9% at the floorplan, 50.0% placed
Placed cells                23,414 without taps, 6,883 scan flops
Scan chains                 8 chains of 860 or 861 flops
Setup at SS, func           WNS 0, TNS 0, worst slack +17.8 ps
Setup at SS, flow SDC       WNS -10.7 ps on scan_en to SE pins
Hold at FF, ideal clocks    -4.2 ps (repaired after the clock tree)
SLVT share                  8.8% of cells
Trial global route          no overflow
Equivalence to the RTL      proved
=========================== ===========================================

The tallest column sets the core height: three rule SRAMs of 46.8 um with
4.32 um gaps need 157.7 um, which at 3:2 and the synthesized area gives
48.9% at the floorplan rather than 50%. Repair buffers bring the placed
figure to 50.0%.

The worst functional paths at SS are listed below (from the placement
report).

::

  slack  stages start                                    end
  17.8   4      key_valid                                u_ingress.accepted/D
  53.0   10     u_rule_array.g_sram[5].row[178]/QN        u_priority.g_level1[11].stored_action[0]/D
  62.4   24     u_ingress.key[68]/QN                      u_slot_t1.lookup_out[2]/D
  78.9   18     u_destination_trie.g_level[0].fields[28]  u_destination_trie.g_level[1].g_child.read_code[8]/D

The match path into the first tree level keeps 53 ps against the 50 ps
reserved for the fragment rule, so the reserve holds at placement.

The legalizer treats a partial placement blockage as closed (it reported
1,426 cells under a blockage and stopped), so the band's 50% density cap
guides global placement only and is released before legalization.

The floorplan check passed its 18 items on this placement. It was run once
on a copy of the DEF with the action SRAM mirrored and once on a copy with
one scan-in connection removed. Both failed as intended:

::

  FAIL  macro_orientation      u_action.u_sram.u_macro: FN, wants N
  17 passed, 1 failed

  FAIL  scan_chains            lengths [860, 860, 861, 860, 860, 861, 860, 819],
        42 scan flops on no chain; ['chain 7 after 819 flops reaches 0 next stages']
  17 passed, 1 failed
