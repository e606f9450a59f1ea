// -----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  input  logic scan_en,
  output logic rst_n
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan mode bypass
  // The tester drives the reset pin directly, and scan_en holds it released
  // during shift so that the chains are never cleared.
  assign rst_n = scan_mode ? (rst_n_async | scan_en) : release_stage2;

endmodule
