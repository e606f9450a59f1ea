// -----------------------------------------------------------------------------
// deskew_bank.sv  Deskew SRAM wrapper with read-modify-write
// -----------------------------------------------------------------------------

module deskew_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic [8:0]  acc_addr,
  input  logic [8:0]  rmw_addr,
  input  logic [31:0] rmw_sum,
  input  logic        cmb_read,
  input  logic        cmb_clear,
  input  logic [8:0]  cmb_addr,
  input  logic        sweep_write,
  input  logic [8:0]  sweep_addr,
  output logic [31:0] rdata,
  output logic        rmw_write,
  output logic        gate_en
);

  logic        pipe_load;
  logic        read_issued;
  logic        rmw_read;

  logic        clean;
  logic        rdata_zero;
  logic        cmb_access;

  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;

  // -----------------------------------------------------------------------------
  // Read-modify-write pipeline
  // -----------------------------------------------------------------------------
  // The read is taken at the edge that ends the acc_valid cycle, its data is
  // registered at the next edge, and the saturated sum of the shared adder is
  // written at the one after. The bank schedule keeps every other access off
  // those two edges.
  assign pipe_load = sram_read || rmw_read || rmw_write || read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_read    <= 1'b0;
      rmw_write   <= 1'b0;
      read_issued <= 1'b0;
    end else if (pipe_load) begin
      rmw_read    <= acc_valid;
      rmw_write   <= rmw_read;
      read_issued <= sram_read;
    end
  end

  // -----------------------------------------------------------------------------
  // Untouched bank
  // -----------------------------------------------------------------------------
  // A bank is clean from the last write of a sweep, which ends 512 writes of
  // zero in a row, to its next contribution. Every word then reads as zero, so
  // a combiner clear is left out, and so is a combiner read once the read data
  // register holds a word of the clean bank. The register then keeps its zero
  // and the macro and the bank branch stay stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b0;
    end else if (rmw_write) begin
      clean <= 1'b0;
    end else if (sweep_write && (sweep_addr == 9'd511)) begin
      clean <= 1'b1;
    end
  end

  // The flag is set at the read and rdata loads one edge later, so a read left
  // out in between still finds zero in rdata.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_zero <= 1'b0;
    end else if (sram_read) begin
      rdata_zero <= clean;
    end
  end

  // -----------------------------------------------------------------------------
  // Port selection
  // -----------------------------------------------------------------------------
  assign cmb_access  = cmb_read && !(clean && rdata_zero);
  assign sram_write  = rmw_write || (cmb_clear && !clean) || sweep_write;
  assign sram_read   = acc_valid || cmb_access;
  assign sram_enable = sram_write || sram_read;
  assign sram_din    = rmw_write ? rmw_sum : '0;

  always_comb begin
    if (rmw_write) begin
      sram_addr = rmw_addr;
    end else if (acc_valid) begin
      sram_addr = acc_addr;
    end else if (sweep_write) begin
      sram_addr = sweep_addr;
    end else begin
      sram_addr = cmb_addr;
    end
  end

  // One access per cycle
  always @(posedge clk) begin
    assert (({2'b0, acc_valid} + {2'b0, cmb_read} + {2'b0, cmb_clear} +
             {2'b0, sweep_write} + {2'b0, rmw_write}) <= 3'd1);
  end

  // -----------------------------------------------------------------------------
  // Macro
  // -----------------------------------------------------------------------------
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_enable),
    .A_WEN       (sram_write),
    .A_REN       (sram_read),
    .A_ADDR      (sram_addr),
    .A_DIN       (sram_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0)
  );

  // Read data goes straight into flip-flops at the macro pins, because the
  // access time leaves under 2 ns of the period.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= sram_dout;
    end
  end

  // -----------------------------------------------------------------------------
  // Branch enable
  // -----------------------------------------------------------------------------
  // The bank clock, macro included, runs only in cycles with a macro access or
  // one in flight. The macro does nothing at an edge without A_MEN.
  assign gate_en = sram_enable || rmw_read || read_issued;

endmodule
