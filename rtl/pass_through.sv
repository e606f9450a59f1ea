// -----------------------------------------------------------------------------
// pass_through.sv  Two-stage registered crossing of the neighbour bus
// -----------------------------------------------------------------------------

module pass_through (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [135:0]   pt_in_data,
  output logic [135:0]   pt_out_data
);

  localparam int GROUPS      = 8;
  localparam int GROUP_WIDTH = 17;

  logic [GROUPS-1:0][GROUP_WIDTH-1:0] stage_one;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] stage_two;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] bus_in;
  logic [GROUPS-1:0]                  load_one;
  logic [GROUPS-1:0]                  load_two;

  assign bus_in = pt_in_data;

  // -----------------------------------------------------------------------------
  // Group load enables
  // -----------------------------------------------------------------------------
  // A group loads only when its input differs from its contents. Loading an
  // equal value would change nothing, so the output is still the input of
  // exactly two cycles before, and a quiet bus clocks no flip-flop.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign load_one[g] = |(bus_in[g] ^ stage_one[g]);
    assign load_two[g] = |(stage_one[g] ^ stage_two[g]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_one[g] <= '0;
      end else if (load_one[g]) begin
        stage_one[g] <= bus_in[g];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_two[g] <= '0;
      end else if (load_two[g]) begin
        stage_two[g] <= stage_one[g];
      end
    end
  end

  assign pt_out_data = stage_two;

endmodule
