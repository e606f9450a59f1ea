// -----------------------------------------------------------------------------
// rx_front_before.sv  Sample input registers before the sample gates
// -----------------------------------------------------------------------------

module rx_front_before (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] rx_i,
  input  logic [7:0] rx_q,
  input  logic       rx_valid,
  input  logic       rx_frame,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q,
  output logic       smp_valid,
  output logic       smp_frame
);

  // Sample strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= rx_valid;
    end
  end

  // Sample and frame mark
  // The frame mark shares the data load, since it is only read with smp_valid.
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      smp_i     <= rx_i;
      smp_q     <= rx_q;
      smp_frame <= rx_frame;
    end
  end

endmodule
