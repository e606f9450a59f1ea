// -----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop level synchronizer
// -----------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
