// ==========================================================================
// pce_sram_clock_gate.sv : clock gate beside an SRAM clock pin
// ==========================================================================

module pce_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate drives one macro clock pin from a branch that leads the
  // registers, so it is a stronger cell than the register gates.
  ICGx3_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
