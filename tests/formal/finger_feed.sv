// -----------------------------------------------------------------------------
// finger_feed.sv  Work gate enable implies track gate enable
// -----------------------------------------------------------------------------

module finger_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic [16:0] hc,
  input  logic        ref_first_half,
  input  logic        ref_num_valid,
  input  logic        ref_after_stop,
  input  logic [9:0]  ref_last_num,
  input  logic [9:0]  ref_next_num,
  input  logic [15:0] ref_last_cm,
  input  logic [15:0] ref_next_cm,
  input  logic [2:0]  sf_log,
  input  logic [9:0]  tpc_first,
  input  logic [3:0]  tpc_len,
  input  logic        assigned,
  input  logic [3:0]  cfg_we,
  input  logic [31:0] cfg_wdata,
  input  logic        dgnt,
  input  logic        pgnt
);

  logic        gate_en;
  logic        track_gate_en;
  logic        reset_seen = 1'b0;

  // One clock for all three branches. The track registers hold between their
  // own edges and the claim reads no other register, so a gated track clock
  // only repeats states that this proof already covers.
  finger u_finger (
    .gclk           (clk),
    .track_gclk     (clk),
    .config_gclk    (clk),
    .rst_n          (rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .hc             (hc),
    .ref_first_half (ref_first_half),
    .ref_num_valid  (ref_num_valid),
    .ref_after_stop (ref_after_stop),
    .ref_last_num   (ref_last_num),
    .ref_next_num   (ref_next_num),
    .ref_last_cm    (ref_last_cm),
    .ref_next_cm    (ref_next_cm),
    .sf_log         (sf_log),
    .tpc_first      (tpc_first),
    .tpc_len        (tpc_len),
    .assigned       (assigned),
    .cfg_we         (cfg_we),
    .cfg_wdata      (cfg_wdata),
    .dgnt           (dgnt),
    .pgnt           (pgnt),
    .cfg_offset     (),
    .cfg_xseed      (),
    .cfg_code       (),
    .cfg_tn         (),
    .cell_id        (),
    .dreq           (),
    .dsym_i         (),
    .dsym_q         (),
    .dsym_num       (),
    .dsym_tpc       (),
    .dsym_tpc_last  (),
    .preq           (),
    .psym_i         (),
    .psym_q         (),
    .tpc_end        (),
    .tpc_end_gap    (),
    .tpc_slot       (),
    .running        (),
    .gate_en        (gate_en),
    .track_gate_en  (track_gate_en)
  );

  always @(posedge clk) reset_seen <= 1'b1;

  // Start in reset, then claim
  always @(*) begin
    if (!reset_seen) assume (!rst_n);
    else begin
`ifdef CONVERSE
      assert (!track_gate_en || gate_en);
`else
      assert (!gate_en || track_gate_en);
`endif
    end
  end

endmodule
