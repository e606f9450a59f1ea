// -----------------------------------------------------------------------------
// bank_skip.sv  One bank with and without the untouched-bank skip
// -----------------------------------------------------------------------------

module bank_skip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic [8:0]  acc_addr,
  input  logic [8:0]  rmw_addr,
  input  logic [31:0] rmw_sum,
  input  logic        cmb_read,
  input  logic        cmb_clear,
  input  logic [8:0]  cmb_addr,
  input  logic        sweep_start,
  input  logic        free_sweep_write,
  input  logic [8:0]  free_sweep_addr,
  input  logic [8:0]  watch,
  input  logic [31:0] other_word
);

// The cover and mutant tasks start every sweep at word 508, so that a sweep
// ends within a few cycles. The words below it are then left out.
`ifdef SHORT_SWEEP
  localparam logic [8:0] SWEEP_FIRST = 9'd508;
`else
  localparam logic [8:0] SWEEP_FIRST = 9'd0;
`endif

  logic        before_enable;
  logic        before_write;
  logic        before_read;
  logic [8:0]  before_addr;
  logic [31:0] before_din;
  logic [31:0] before_rdata;
  logic        before_gate_en;

  logic        after_enable;
  logic        after_write;
  logic        after_read;
  logic [8:0]  after_addr;
  logic [31:0] after_din;
  logic [31:0] after_rdata;
  logic        after_gate_en;
  logic        after_rmw_write;
  logic        after_clean;
  logic        after_rdata_zero;
  logic [31:0] before_dout;
  logic [31:0] after_dout;

  logic        sweep_write;
  logic        sweep_busy;
  logic [8:0]  sweep_count;
  logic [8:0]  sweep_addr;

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  // The sweep counter of the combiner, busy out of reset. The FREE_SWEEP task
  // drives the bank with any sweep writes instead, and must fail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b1;
      sweep_count <= SWEEP_FIRST;
    end else begin
      sweep_busy <= sweep_start || (sweep_busy && (sweep_count != 9'd511));
      if (sweep_start) begin
        sweep_count <= SWEEP_FIRST;
      end else if (sweep_busy) begin
        sweep_count <= sweep_count + 9'd1;
      end
    end
  end

`ifdef FREE_SWEEP
  assign sweep_write = free_sweep_write;
  assign sweep_addr  = free_sweep_addr;
`else
  assign sweep_write = sweep_busy;
  assign sweep_addr  = sweep_count;
`endif

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // Both macros are cut out. Each side keeps its own copy of one word at an
  // address chosen freely and held (watch), and a read of any other word
  // returns other_word, or zero while the bank is clean. Both sides see the
  // same inputs and read data for the same address.
  deskew_bank_unskipped u_before (
    .clk                (clk),
    .rst_n              (rst_n),
    .acc_valid          (acc_valid),
    .acc_addr           (acc_addr),
    .rmw_addr           (rmw_addr),
    .rmw_sum            (rmw_sum),
    .cmb_read           (cmb_read),
    .cmb_clear          (cmb_clear),
    .cmb_addr           (cmb_addr),
    .sweep_write        (sweep_write),
    .sweep_addr         (sweep_addr),
    .rdata              (before_rdata),
    .rmw_write          (),
    .gate_en            (before_gate_en),
    .u_sram_A_MEN       (before_enable),
    .u_sram_A_WEN       (before_write),
    .u_sram_A_REN       (before_read),
    .u_sram_A_ADDR      (before_addr),
    .u_sram_A_DIN       (before_din),
    .u_sram_A_DOUT      (before_dout),
    .u_sram_A_CLK       (),
    .u_sram_A_DLY       (),
    .u_sram_A_BM        (),
    .u_sram_A_BIST_CLK  (),
    .u_sram_A_BIST_EN   (),
    .u_sram_A_BIST_MEN  (),
    .u_sram_A_BIST_WEN  (),
    .u_sram_A_BIST_REN  (),
    .u_sram_A_BIST_ADDR (),
    .u_sram_A_BIST_DIN  (),
    .u_sram_A_BIST_BM   ()
  );

  deskew_bank u_after (
    .clk                (clk),
    .rst_n              (rst_n),
    .acc_valid          (acc_valid),
    .acc_addr           (acc_addr),
    .rmw_addr           (rmw_addr),
    .rmw_sum            (rmw_sum),
    .cmb_read           (cmb_read),
    .cmb_clear          (cmb_clear),
    .cmb_addr           (cmb_addr),
    .sweep_write        (sweep_write),
    .sweep_addr         (sweep_addr),
    .rdata              (after_rdata),
    .rmw_write          (after_rmw_write),
    .gate_en            (after_gate_en),
    .clean              (after_clean),
    .rdata_zero         (after_rdata_zero),
    .u_sram_A_MEN       (after_enable),
    .u_sram_A_WEN       (after_write),
    .u_sram_A_REN       (after_read),
    .u_sram_A_ADDR      (after_addr),
    .u_sram_A_DIN       (after_din),
    .u_sram_A_DOUT      (after_dout),
    .u_sram_A_CLK       (),
    .u_sram_A_DLY       (),
    .u_sram_A_BM        (),
    .u_sram_A_BIST_CLK  (),
    .u_sram_A_BIST_EN   (),
    .u_sram_A_BIST_MEN  (),
    .u_sram_A_BIST_WEN  (),
    .u_sram_A_BIST_REN  (),
    .u_sram_A_BIST_ADDR (),
    .u_sram_A_BIST_DIN  (),
    .u_sram_A_BIST_BM   ()
  );

  // ---------------------------------------------------------------------------
  // Macro models
  // ---------------------------------------------------------------------------
  logic        started = 1'b0;
  logic [8:0]  watch_held;
  logic [31:0] before_word;
  logic [31:0] after_word;
  logic [31:0] unwatched;
  logic        before_issued = 1'b0;
  logic        after_issued = 1'b0;
  logic        read_once = 1'b0;

  assign unwatched = after_clean ? 32'd0 : other_word;

  always @(posedge clk) begin
    started    <= 1'b1;
    watch_held <= watch;

    if (before_enable && before_write && (before_addr == watch)) begin
      before_word <= before_din;
    end
    if (before_enable && before_read) begin
      before_dout <= (before_addr == watch) ? before_word : unwatched;
    end

    if (after_enable && after_write && (after_addr == watch)) begin
      after_word <= after_din;
    end
    if (after_enable && after_read) begin
      after_dout <= (after_addr == watch) ? after_word : unwatched;
    end

    before_issued <= rst_n && before_enable && before_read;
    after_issued  <= rst_n && after_enable && after_read;
    read_once     <= read_once || (rst_n && before_issued);
  end

  // ---------------------------------------------------------------------------
  // Legal inputs
  // ---------------------------------------------------------------------------
  // The bank schedule: one access per cycle, write-back included, and one
  // read-modify-write in any three cycles. The write-back model clears with
  // the bank pipeline under reset.
  logic grant_1 = 1'b0;
  logic grant_2 = 1'b0;
  logic read_stage = 1'b0;
  logic write_stage = 1'b0;
  logic write_model;

  assign write_model = rst_n && write_stage;

  always @(posedge clk) begin
    grant_1     <= acc_valid;
    grant_2     <= grant_1;
    read_stage  <= rst_n && acc_valid;
    write_stage <= rst_n && read_stage;
  end

  always @(*) begin
    if (!started) assume (!rst_n);
    if (!started) assume (after_word == before_word);
    if (started) assume (watch == watch_held);
    assume (watch >= SWEEP_FIRST);
    if (acc_valid) assume (!grant_1 && !grant_2);
    assume ((3'(acc_valid) + 3'(cmb_read) + 3'(cmb_clear) + 3'(sweep_write) + 3'(write_model)) <= 3'd1);
  end

  // ---------------------------------------------------------------------------
  // Equivalence
  // ---------------------------------------------------------------------------
  // The macro words and the read data register agree, the bank with the skip
  // makes no access that the other does not make, and its gate opens no more.
  // The bad-input tasks drop the invariants below these, so that they must
  // fail on the equivalence itself.
  always @(*) begin
    if (started) begin
      assert (after_word == before_word);
      if (read_once) assert (after_rdata == before_rdata);

      if (after_enable) begin
        assert (before_enable);
        assert (after_write == before_write);
        assert (after_read == before_read);
        assert (after_addr == before_addr);
        assert (after_din == before_din);
      end
      if (after_gate_en) assert (before_gate_en);
      assert (after_rmw_write == write_model);

`ifndef BAD_INPUT
      // A clean bank holds zero, and so does every word a sweep has passed
      if (after_clean) assert (after_word == 32'd0);
      if (sweep_write && (watch < sweep_addr)) assert (after_word == 32'd0);

      // A set flag means zero in rdata, or zero on its way from the macro
      if (rst_n && after_rdata_zero) begin
        if (after_issued) begin
          assert (after_dout == 32'd0);
        end else begin
          assert (after_rdata == 32'd0);
        end
      end
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable traffic
  // ---------------------------------------------------------------------------
  // A read left out, a clear left out, a contribution to a clean bank
  always @(*) begin
    if (started && rst_n) begin
      cover (before_enable && before_read && !after_enable);
      cover (before_enable && before_write && !after_enable && after_clean);
      cover (after_clean && after_rdata_zero && acc_valid);
    end
  end

endmodule
