// -----------------------------------------------------------------------------
// sample_register.sv  Sample register against its bit-3 mutant
// -----------------------------------------------------------------------------

module sample_register (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] rx_i,
  input logic [7:0] rx_q,
  input logic       rx_valid,
  input logic       rx_frame
);

  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic       smp_valid;
  logic       smp_frame;
  logic [7:0] mutant_i;
  logic [7:0] mutant_q;
  logic       mutant_valid;
  logic       mutant_frame;

  rx_front u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .rx_valid  (rx_valid),
    .rx_frame  (rx_frame),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame)
  );

  rx_front_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .rx_valid  (rx_valid),
    .rx_frame  (rx_frame),
    .smp_i     (mutant_i),
    .smp_q     (mutant_q),
    .smp_valid (mutant_valid),
    .smp_frame (mutant_frame)
  );

  // Fingers read smp_i only in the cycle after smp_valid
  logic started = 1'b0;
  logic valid_before = 1'b0;
  logic read_cycle = 1'b0;

  always @(posedge clk) begin
    started      <= 1'b1;
    valid_before <= rx_valid;
    read_cycle   <= smp_valid;
  end

  always @(*) begin
    if (!started) assume (!rst_n);
`ifndef BACK_TO_BACK
    // samples at least two cycles apart
    assume (!(rx_valid && valid_before));
`endif
    assert (mutant_valid == smp_valid);
    if (started && read_cycle) assert (mutant_i == smp_i);
    if (smp_valid) assert ({mutant_q, mutant_frame} == {smp_q, smp_frame});
  end

endmodule
