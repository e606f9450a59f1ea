// -----------------------------------------------------------------------------
// unassign_tb.sv  TPC unit trace around a finger unassignment
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module unassign_tb;

  // The bench judges the outputs, this module only prints the TPC unit's state.
  // It reads inside the design, which the signed-off bench must not do.
  rake_tb bench ();

  localparam int SETS      = 8;
  localparam int SUM_WIDTH = 25;

  logic [7:0] assigned_last = '0;
  bit         started       = 1'b0;

  // Edge as sample and cycle offset, from the edge that drives sample 0
  function automatic string edge_name(input int edge_number);
    int offset;
    offset = edge_number - bench.play_start;
    if (offset < 0) return $sformatf("edge %0d before S0", -offset);
    return $sformatf("S0 + 16 x %0d + %0d", offset / 16, offset % 16);
  endfunction

  function automatic string set_sums();
    string text;
    text = "";
    for (int s = 0; s < SETS; s++) begin
      if (bench.dut.u_tpc_unit.set_sum[s] != '0)
        text = {text, $sformatf(" set %0d %0d", s, $signed(bench.dut.u_tpc_unit.set_sum[s]))};
    end
    return text == "" ? " all zero" : text;
  endfunction

  // Sampled between edges, where every register and input of the unit has
  // settled, so each line names the edge that acts on it
  always @(negedge bench.core_clk) begin : trace
    int next_edge;
    next_edge = bench.core_cycle + 1;

    if (bench.play_active && !started) begin
      started       = 1'b1;
      assigned_last = 8'(bench.dut.u_tpc_unit.assigned);
    end

    if (started) begin
      if (8'(bench.dut.u_tpc_unit.assigned) != assigned_last) begin
        $display("UNASSIGN %s: assigned %08b, round open %0d, sums%s", edge_name(bench.core_cycle),
                 8'(bench.dut.u_tpc_unit.assigned), bench.dut.u_tpc_unit.round_open, set_sums());
        assigned_last = 8'(bench.dut.u_tpc_unit.assigned);
      end

      if (bench.dut.u_tpc_unit.tpc_valid_w)
        $display("UNASSIGN %s: TPC symbol of finger %0d, I + Q %0d, taken %0d, sums before%s",
                 edge_name(next_edge), bench.dut.u_tpc_unit.tpc_finger, $signed(bench.dut.u_tpc_unit.tpc_sum),
                 bench.dut.u_tpc_unit.symbol_add, set_sums());

      if (bench.dut.u_tpc_unit.opening)
        $display("UNASSIGN %s: round opens, running %08b, sums%s", edge_name(next_edge),
                 8'(bench.dut.u_tpc_unit.alive), set_sums());

      if (bench.dut.u_tpc_unit.closing)
        $display("UNASSIGN %s: round closes, members %08b, sets with a member %08b, reliable %08b, down %08b, sums%s",
                 edge_name(next_edge), 8'(bench.dut.u_tpc_unit.member_live), bench.dut.u_tpc_unit.set_member,
                 bench.dut.u_tpc_unit.set_reliable, bench.dut.u_tpc_unit.set_down, set_sums());

      if (bench.tpc_valid)
        $display("UNASSIGN %s: tpc_valid, tpc_down %0d", edge_name(bench.core_cycle), bench.tpc_down);
    end
  end

endmodule
