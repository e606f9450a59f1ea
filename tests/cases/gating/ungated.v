// -----------------------------------------------------------------------------
// ungated.v  Netlist with too few flip-flops behind a clock gate
// -----------------------------------------------------------------------------
// Five flip-flops, three of them clocked through the gate (one of those behind
// a clock buffer) and two straight from the port: 60 % against the 90 % floor.

module gating_case (core_clk, rst_n, enable, d, q);
  input core_clk;
  input rst_n;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire core_clk;
  wire rst_n;
  wire enable;
  wire [4:0] d;
  wire [4:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire tie_low;

  sg13g2_tielo tie (.L_LO(tie_low));
  sg13g2_slgcp_1 \bank/u_gate  (.GATE(enable), .SCE(tie_low), .CLK(core_clk), .GCLK(gated_clk));
  sg13g2_buf_2 clock_buffer (.A(gated_clk), .X(buffered_clk));
  sg13g2_dfrbpq_1 \bank/word[0]$_DFF_PN0_  (.CLK(gated_clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 \bank/word[1]$_DFF_PN0_  (.CLK(gated_clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 \bank/word[2]$_DFF_PN0_  (.CLK(buffered_clk), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 \strobe[0]$_DFF_PN0_  (.CLK(core_clk), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 \strobe[1]$_DFF_PN0_  (.CLK(core_clk), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
endmodule
