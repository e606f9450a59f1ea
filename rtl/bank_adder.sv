// -----------------------------------------------------------------------------
// bank_adder.sv  Shared saturating adder of the bank read-modify-writes
// -----------------------------------------------------------------------------

module bank_adder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       acc_valid,
  input  logic [8:0]       acc_addr,
  input  logic [31:0]      acc_value,
  input  logic [5:0]       rmw_write,
  input  logic [5:0][31:0] bank_rdata,
  output logic [8:0]       rmw_addr,
  output logic [31:0]      rmw_sum,
  output logic             gate_en
);

  logic        read_stage;
  logic [8:0]  read_addr;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [31:0] stored;

  // -----------------------------------------------------------------------------
  // Contributions in flight
  // -----------------------------------------------------------------------------
  // The weighting unit can start a read-modify-write on another bank in the
  // very next cycle, so every contribution steps through a read and a write
  // stage of its own and is added only in its write cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else if ((|acc_valid) || read_stage) begin
      read_stage <= |acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|acc_valid) begin
      read_addr  <= acc_addr;
      read_value <= acc_value;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage) begin
      rmw_addr    <= read_addr;
      write_value <= read_value;
    end
  end

  // -----------------------------------------------------------------------------
  // Sum
  // -----------------------------------------------------------------------------
  always_comb begin
    stored = '0;
    for (int b = 0; b < 6; b++) begin
      stored = stored | (bank_rdata[b] & {32{rmw_write[b]}});
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0] old_value;
    logic signed [15:0] added;
    logic signed [16:0] total;

    assign old_value = stored[16*c+:16];
    assign added     = write_value[16*c+:16];
    assign total     = 17'(old_value) + 17'(added);

    assign rmw_sum[16*c+:16] = (total > 17'sd32767)  ? 16'sd32767  :
                               (total < -17'sd32767) ? -16'sd32767 : total[15:0];
  end

  // Branch enable
  assign gate_en = (|acc_valid) || read_stage;

  // One contribution starts and one bank writes per cycle at most
  always @(posedge clk) begin
    assert ($onehot0(acc_valid));
    assert ($onehot0(rmw_write));
  end

endmodule
