// -----------------------------------------------------------------------------
// sample_register.sv  Gated sample registers against the ungated ones
// -----------------------------------------------------------------------------

module sample_register (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] rx_i,
  input logic [7:0] rx_q,
  input logic       rx_valid,
  input logic       rx_frame,
  input logic [1:0] assigned
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The latch of sg13g2_slgcp_1, transparent while the clock is low
  logic strobe_gate_en;
  logic sample_gate_en;
  logic strobe_latched;
  logic sample_latched;
  logic strobe_gclk;
  logic sample_gclk;

  always_latch begin
    if (!clk) begin
      strobe_latched = strobe_gate_en;
      sample_latched = sample_gate_en;
    end
  end

  assign strobe_gclk = clk & strobe_latched;
  assign sample_gclk = clk & sample_latched;

  // ---------------------------------------------------------------------------
  // Registers before and after
  // ---------------------------------------------------------------------------
  logic [7:0] before_i;
  logic [7:0] before_q;
  logic       before_valid;
  logic       before_frame;
  logic [7:0] after_i;
  logic [7:0] after_q;
  logic       after_valid;
  logic       after_frame;

  rx_front_before u_before (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .rx_valid  (rx_valid),
    .rx_frame  (rx_frame),
    .smp_i     (before_i),
    .smp_q     (before_q),
    .smp_valid (before_valid),
    .smp_frame (before_frame)
  );

  rx_front #(
    .NUM_FINGERS (2)
  ) u_after (
    .strobe_gclk    (strobe_gclk),
    .sample_gclk    (sample_gclk),
    .rst_n          (rst_n),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .rx_frame       (rx_frame),
    .assigned       (assigned),
    .smp_i          (after_i),
    .smp_q          (after_q),
    .smp_valid      (after_valid),
    .smp_frame      (after_frame),
    .strobe_gate_en (strobe_gate_en),
    .sample_gate_en (sample_gate_en)
  );

  // ---------------------------------------------------------------------------
  // Finger read cycles
  // ---------------------------------------------------------------------------
  // A finger reads the sample in cycle c only with its chip strobe, which
  // needs smp_valid and the finger assigned in cycle c - 1 and a phase out of
  // idle, so the finger assigned in cycle c - 2 as well.
  logic       started = 1'b0;
  logic       valid_last = 1'b0;
  logic       input_last = 1'b0;
  logic [1:0] assigned_last = 2'b00;
  logic [1:0] assigned_before = 2'b00;
  logic       sample_assigned = 1'b0;
  logic       read_cycle;

  always @(posedge clk) begin
    started         <= 1'b1;
    valid_last      <= before_valid;
    input_last      <= rx_valid;
    assigned_last   <= assigned;
    assigned_before <= assigned_last;
  end

  // Whether the latest sample came with a finger assigned
  always @(posedge clk) begin
    if (rx_valid) begin
      sample_assigned <= |assigned;
    end
  end

`ifdef ASSIGNED_LATE
  assign read_cycle = valid_last && (|assigned_last);
`else
  assign read_cycle = valid_last && (|(assigned_last & assigned_before));
`endif

  always @(*) begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (after_valid == before_valid);
      if (before_valid) assert (after_frame == before_frame);
      if (read_cycle) assert ({after_i, after_q} == {before_i, before_q});

      // Invariants that close the induction
      if (before_valid) assert (input_last);
      if (sample_assigned) assert ({after_i, after_q} == {before_i, before_q});
    end
  end

endmodule
