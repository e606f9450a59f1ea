// -----------------------------------------------------------------------------
// clock_gate.sv  Integrated clock gate wrapper
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
