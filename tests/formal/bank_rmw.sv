// -----------------------------------------------------------------------------
// bank_rmw.sv  Six banks before and after the shared adder
// -----------------------------------------------------------------------------

module bank_rmw (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       acc_valid,
  input  logic [8:0]       acc_addr,
  input  logic [31:0]      acc_value,
  input  logic [5:0]       cmb_read,
  input  logic [5:0]       cmb_clear,
  input  logic [8:0]       cmb_addr,
  input  logic [5:0]       sweep_write,
  input  logic [5:0][8:0]  sweep_addr,
  input  logic [5:0][31:0] sram_dout
);

  logic [5:0]       before_enable;
  logic [5:0]       before_write;
  logic [5:0]       before_read;
  logic [5:0][8:0]  before_addr;
  logic [5:0][31:0] before_din;
  logic [5:0][31:0] before_rdata;
  logic [5:0]       before_gate_en;

  logic [5:0]       after_enable;
  logic [5:0]       after_write;
  logic [5:0]       after_read;
  logic [5:0][8:0]  after_addr;
  logic [5:0][31:0] after_din;
  logic [5:0][31:0] after_rdata;
  logic [5:0]       after_gate_en;
  logic [5:0]       after_clean;
  logic [5:0]       rmw_write;
  logic [8:0]       rmw_addr;
  logic [31:0]      rmw_sum;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // The macro is cut out of both wrappers, so its pins are ports here. Bank b
  // reads the same free data (sram_dout[b]) on both sides.
  for (genvar b = 0; b < 6; b++) begin : g_bank
    deskew_bank_before u_before (
      .clk                (clk),
      .rst_n              (rst_n),
      .acc_valid          (acc_valid[b]),
      .acc_addr           (acc_addr),
      .acc_value          (acc_value),
      .cmb_read           (cmb_read[b]),
      .cmb_clear          (cmb_clear[b]),
      .cmb_addr           (cmb_addr),
      .sweep_write        (sweep_write[b]),
      .sweep_addr         (sweep_addr[b]),
      .rdata              (before_rdata[b]),
      .gate_en            (before_gate_en[b]),
      .u_sram_A_MEN       (before_enable[b]),
      .u_sram_A_WEN       (before_write[b]),
      .u_sram_A_REN       (before_read[b]),
      .u_sram_A_ADDR      (before_addr[b]),
      .u_sram_A_DIN       (before_din[b]),
      .u_sram_A_DOUT      (sram_dout[b]),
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
      .acc_valid          (acc_valid[b]),
      .acc_addr           (acc_addr),
      .rmw_addr           (rmw_addr),
      .rmw_sum            (rmw_sum),
      .cmb_read           (cmb_read[b]),
      .cmb_clear          (cmb_clear[b]),
      .cmb_addr           (cmb_addr),
      .sweep_write        (sweep_write[b]),
      .sweep_addr         (sweep_addr[b]),
      .rdata              (after_rdata[b]),
      .rmw_write          (rmw_write[b]),
      .gate_en            (after_gate_en[b]),
      .clean              (after_clean[b]),
      .u_sram_A_MEN       (after_enable[b]),
      .u_sram_A_WEN       (after_write[b]),
      .u_sram_A_REN       (after_read[b]),
      .u_sram_A_ADDR      (after_addr[b]),
      .u_sram_A_DIN       (after_din[b]),
      .u_sram_A_DOUT      (sram_dout[b]),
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
  end

  bank_adder u_adder (
    .clk        (clk),
    .rst_n      (rst_n),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_value  (acc_value),
    .rmw_write  (rmw_write),
    .bank_rdata (after_rdata),
    .rmw_addr   (rmw_addr),
    .rmw_sum    (rmw_sum)
  );

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------
  // The write-back and read-data models clear with the bank pipeline under
  // reset, while the grant history follows the weighting unit, which keeps its
  // bank schedule across a bank reset.
  logic       started = 1'b0;
  logic [5:0] grant_1 = '0;
  logic [5:0] grant_2 = '0;
  logic [5:0] read_model;
  logic [5:0] write_model;
  logic [5:0] read_stage = '0;
  logic [5:0] write_stage = '0;
  logic [5:0] issued = '0;
  logic [5:0] read_once = '0;

  assign read_model  = {6{rst_n}} & read_stage;
  assign write_model = {6{rst_n}} & write_stage;

  always @(posedge clk) begin
    started     <= 1'b1;
    grant_1     <= acc_valid;
    grant_2     <= grant_1;
    read_stage  <= {6{rst_n}} & acc_valid;
    write_stage <= {6{rst_n}} & read_model;
    issued      <= {6{rst_n}} & (acc_valid | cmb_read);
    read_once   <= read_once | ({6{rst_n}} & issued);
  end

  // ---------------------------------------------------------------------------
  // Legal inputs
  // ---------------------------------------------------------------------------
  always @(*) begin
    // The block starts in reset
    if (!started) assume (!rst_n);

`ifndef TWO_GRANTS
    // The weighting unit grants one bank per cycle at most
    assume ((acc_valid & (acc_valid - 6'd1)) == '0);
`endif

    for (int b = 0; b < 6; b++) begin
`ifndef SAME_BANK
      // Bank schedule: a bank granted in either of the two cycles before is busy
      if (acc_valid[b]) assume (!grant_1[b] && !grant_2[b]);
`endif

      // No sweep ends here, so no bank is ever clean and every combiner access
      // reaches the macro as before. The skip of clean banks has a proof of its
      // own.
      assume (!(sweep_write[b] && (sweep_addr[b] == 9'd511)));

      // The bank takes one access per cycle, its write-back included
      assume ((3'(acc_valid[b]) + 3'(cmb_read[b]) + 3'(cmb_clear[b]) +
               3'(sweep_write[b]) + 3'(write_model[b])) <= 3'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Equivalence
  // ---------------------------------------------------------------------------
  always @(*) begin
    if (started) begin
      assert (after_enable == before_enable);
      assert (after_write == before_write);
      assert (after_read == before_read);
      assert (after_addr == before_addr);
      assert (after_din == before_din);
      assert (after_gate_en == before_gate_en);
      assert (after_clean == '0);

      // The data register holds no value before the first read
      for (int b = 0; b < 6; b++) begin
        if (read_once[b]) assert (after_rdata[b] == before_rdata[b]);
      end

      // Write-back cycles, and the check of bank_adder that is left out
      // because the formal front end lacks $onehot0
      assert (rmw_write == write_model);
      assert ((rmw_write & (rmw_write - 6'd1)) == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Reachable traffic
  // ---------------------------------------------------------------------------
  // Grants in three cycles running, and a write-back that saturates
  always @(*) begin
    if (started && rst_n) begin
      cover ((|acc_valid) && (|grant_1) && (|grant_2));
      cover ((|rmw_write) && (rmw_sum[31:16] == 16'h8001));
    end
  end

endmodule
