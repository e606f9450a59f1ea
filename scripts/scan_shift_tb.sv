// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift bench for the stitched rake netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD       = 40.0;
  localparam real INPUT_DELAY  = 10.0;
  localparam real SAMPLE_AHEAD = 2.0;
  localparam int  MARK_START   = 32;
  localparam int  MARK_BITS    = 16;
  localparam int  TAIL         = 48;
  localparam int  MAX_REPORTS  = 5;
  localparam int  MAX_LENGTH   = 4096;

  // ---------------------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------------------
  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;

  rake dut (
    .core_clk      (tester_clock),
    .hclk          (tester_clock),
    .core_rst_n    (1'b1),
    .hresetn       (1'b1),
    .rx_i          (8'h00),
    .rx_q          (8'h00),
    .rx_valid      (1'b0),
    .rx_frame      (1'b0),
    .pt_in_data    (136'h0),
    .pt_out_data   (),
    .sb_data       (),
    .sb_valid      (),
    .sb_ready      (1'b1),
    .tpc_valid     (),
    .tpc_down      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // 0011 repeated, with a marker that carries the chain's index. The repeat
  // catches a length error that is not a multiple of four, and the marker the
  // rest, as well as two chains that are crossed.
  function automatic logic stream(input int chain, input int cycle);
    logic [MARK_BITS-1:0] marker;
    marker = 16'hE900 | 16'(chain);
    if (cycle >= MARK_START && cycle < MARK_START + MARK_BITS)
      return marker[MARK_BITS - 1 - (cycle - MARK_START)];
    return cycle % 4 >= 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int   lengths [CHAINS];
  logic seen    [CHAINS][0:MAX_LENGTH + MARK_START + MARK_BITS + TAIL];
  int   longest  = 0;
  int   cycles;
  int   failures = 0;
  int   reports;
  int   measured;
  int   length;
  bit   match;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length)) begin
        $display("SCAN no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN chain %0d length %0d is out of range", chain, lengths[chain]);
        $display("SCAN FAIL");
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + MARK_START + MARK_BITS + TAIL;

    // Edge k captures the bit driven in cycle k, and scan_out shows the bit of
    // cycle k - length just before edge k.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      #(PERIOD / 2.0 - INPUT_DELAY);
      tester_clock = 1'b0;
      #(PERIOD / 2.0 - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(SAMPLE_AHEAD);
      tester_clock = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      reports = 0;
      for (int cycle = lengths[chain] + 1; cycle <= cycles; cycle++) begin
        if (seen[chain][cycle] !== stream(chain, cycle - lengths[chain])) begin
          failures++;
          reports++;
          if (reports <= MAX_REPORTS)
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[chain][cycle], stream(chain, cycle - lengths[chain]));
        end
      end

      // the delay at which the marker and the rest of the pattern come out
      measured = 0;
      for (int delay = 1; delay <= longest + TAIL && measured == 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay + MARK_START - 4; cycle <= cycles; cycle++)
          if (seen[chain][cycle] !== stream(chain, cycle - delay)) match = 1'b0;
        if (match) measured = delay;
      end

      if (measured > 0)
        $display("SCAN chain %0d: %0d flip-flops listed, pattern out after %0d cycles, %0d mismatches",
                 chain, lengths[chain], measured, reports);
      else
        $display("SCAN chain %0d: %0d flip-flops listed, pattern never out whole, %0d mismatches",
                 chain, lengths[chain], reports);
    end

    $display("SCAN %0d cycles of %0.0f ns, %0d mismatches", cycles, PERIOD, failures);
    if (failures == 0) $display("SCAN PASS");
    else               $display("SCAN FAIL");
    $finish;
  end

endmodule
