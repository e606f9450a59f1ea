// -----------------------------------------------------------------------------
// rx_front.sv  Antenna sample input registers
// -----------------------------------------------------------------------------

module rx_front #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                   strobe_gclk,
  input  logic                   sample_gclk,
  input  logic                   rst_n,
  input  logic [7:0]             rx_i,
  input  logic [7:0]             rx_q,
  input  logic                   rx_valid,
  input  logic                   rx_frame,
  input  logic [NUM_FINGERS-1:0] assigned,
  output logic [7:0]             smp_i,
  output logic [7:0]             smp_q,
  output logic                   smp_valid,
  output logic                   smp_frame,
  output logic                   strobe_gate_en,
  output logic                   sample_gate_en
);

  // Sample strobe and frame mark
  // The reference timer reads the frame mark with no finger assigned, so this
  // gate opens on every sample and once more to drop the strobe.
  always_ff @(posedge strobe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= rx_valid;
    end
  end

  always_ff @(posedge strobe_gclk) begin
    if (rx_valid) begin
      smp_frame <= rx_frame;
    end
  end

  assign strobe_gate_en = rx_valid | smp_valid;

  // Sample
  // A finger reads the sample only if it was assigned in the sample's cycle,
  // so a sample that arrives with no finger assigned is not taken.
  always_ff @(posedge sample_gclk) begin
    smp_i <= rx_i;
    smp_q <= rx_q;
  end

  assign sample_gate_en = rx_valid & (|assigned);

endmodule
