// -----------------------------------------------------------------------------
// pass_through.sv  Two-stage registered crossing of the neighbour bus
// -----------------------------------------------------------------------------

module pass_through (
  input  logic           stage_one_gclk,
  input  logic           changed_gclk,
  input  logic           stage_two_gclk,
  input  logic           rst_n,
  input  logic [135:0]   pt_in_data,
  output logic [135:0]   pt_out_data,
  output logic           stage_one_gate_en,
  output logic           stage_two_gate_en,
  output logic           changed_gate_en
);

  localparam int GROUPS      = 8;
  localparam int GROUP_WIDTH = 17;

  logic [GROUPS-1:0][GROUP_WIDTH-1:0] stage_one;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] stage_two;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] bus_in;
  logic [GROUPS-1:0]                  load_one;
  logic [GROUPS-1:0]                  load_two;
  logic                               load_any;
  logic                               changed;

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

    always_ff @(posedge stage_one_gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_one[g] <= '0;
      end else if (load_one[g]) begin
        stage_one[g] <= bus_in[g];
      end
    end

    always_ff @(posedge stage_two_gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_two[g] <= '0;
      end else if (load_two[g]) begin
        stage_two[g] <= stage_one[g];
      end
    end
  end

  assign pt_out_data = stage_two;

  // -----------------------------------------------------------------------------
  // Branch enables
  // -----------------------------------------------------------------------------
  // Stage one opens in any cycle in which one of its groups loads. The enable
  // comes from the input pins within the cycle, so it is only the OR of the
  // group compares, and the gate stands at the west pins.
  assign load_any          = |load_one;
  assign stage_one_gate_en = load_any;

  // A stage two group differs from its stage one group only in the cycle after
  // stage one loaded it, so one register of that load opens the east branch.
  // The flag has a gate of its own beside stage one.
  always_ff @(posedge changed_gclk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= load_any;
    end
  end

  assign stage_two_gate_en = changed;
  assign changed_gate_en   = load_any | changed;

endmodule
