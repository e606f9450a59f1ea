// -----------------------------------------------------------------------------
// bus_reset_tb.sv  Bus reset testbench of the AHB-Lite bridge
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bus_reset_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // core_clk runs at 8.125 ns, 0.16% below its 8.138 ns, so that 13 hclk
  // cycles are exactly 20 core_clk cycles. The wait states of an access then
  // depend only on its hclk edge modulo 13, and every access can be compared
  // with an access of the same phase. The core edges sit 0.312 ns or more
  // from every hclk edge, so no synchronizer sees a tie.
  localparam real HCLK_PERIOD   = 12.5;
  localparam real HCLK_FIRST    = 6.25;
  localparam real CORE_FIRST    = 5.938;
  localparam real CORE_HIGH     = 4.062;
  localparam real CORE_LOW      = 4.063;
  localparam int  PHASES        = 13;

  localparam real DRIVE_DELAY   = 1.0;
  localparam real CUT_DELAY     = 5.0;
  localparam int  HOLD_CYCLES   = 6;
  localparam int  IDLE_CYCLES   = 12;
  localparam int  EARLY_EDGES   = 3;
  localparam int  LATE_EDGES    = 8;
  localparam int  AFTER_CYCLES  = 6;
  localparam int  AHB_TIMEOUT   = 200;
  localparam real WATCHDOG_NS   = 2.0e6;

  localparam int  RESP_OKAY     = 1;
  localparam int  RESP_ERROR    = 2;
  localparam int  RESP_CUT      = 3;
  localparam int  RESP_HUNG     = 4;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_SCALE   = 12'h020;
  localparam logic [31:0] SCALE_MASK  = 32'h0007_0f0f;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic         core_clk      = 1'b0;
  logic         hclk          = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         hresetn       = 1'b1;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = 12'h000;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = 32'h0;
  logic         data_phase    = 1'b0;

  wire  [135:0] pt_out_data;
  wire  [7:0]   sb_data;
  wire          sb_valid;
  wire          tpc_valid;
  wire          tpc_down;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;
  wire          ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  rake dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .rx_i          (8'h00),
    .rx_q          (8'h00),
    .rx_valid      (1'b0),
    .rx_frame      (1'b0),
    .pt_in_data    (136'h0),
    .pt_out_data   (pt_out_data),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_ready      (1'b1),
    .tpc_valid     (tpc_valid),
    .tpc_down      (tpc_down),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  int           error_count   = 0;
  bit           finished      = 1'b0;
  logic [31:0]  random_state  = 32'h6d2b_79f5;
  int           hclk_edge     = 0;
  bit           bus_reset_seen = 1'b0;
  bit           reset_edge    = 1'b0;
  bit           cut           = 1'b0;

  // wait states of an access with the bridge idle, by direction and phase
  int           normal_waits [0:1][0:PHASES-1];

  // wait states of the first access taken at edge 1 to 3 after the release
  // of an hresetn that met an idle bus, by edge, direction and phase
  int           early_waits  [1:EARLY_EDGES][0:1][0:PHASES-1];

  logic [31:0]  scale_value   = 32'h0;
  int           checked_first = 0;
  int           checked_late  = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished) return;
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_CUT:   return "cut by hresetn";
      RESP_HUNG:  return "hung";
      default:    return "none";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin : hclk_source
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin : core_clk_source
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  always @(posedge hclk) hclk_edge++;

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Bus reset monitor
  // ---------------------------------------------------------------------------

  // A master in reset drives IDLE and gives up its transfer.
  always @(negedge hresetn) begin : master_reset
    cut        = 1'b1;
    reset_edge = 1'b0;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    data_phase <= 1'b0;
  end

  always @(posedge hclk) begin : reset_edges
    if (!hresetn) begin
      reset_edge     = 1'b1;
      bus_reset_seen = 1'b1;
    end
  end

  // Both outputs settle between edges, so they are judged at the falling edge.
  always @(negedge hclk) begin : output_monitor
    if (bus_reset_seen && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("unknown value on hreadyout %b or hresp %b", ahb_hreadyout, ahb_hresp));
    if (!hresetn && reset_edge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hresetn low: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
  end

  always @(ahb_hreadyout or ahb_hresp) begin : glitch_monitor
    if (bus_reset_seen && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("hreadyout %b or hresp %b unknown between edges", ahb_hreadyout, ahb_hresp));
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // Every step starts 1 ns after an hclk edge, so the next edge is hclk_edge + 1.
  task automatic next_cycle();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_until_phase(input int cycles, input int phase);
    repeat (cycles) next_cycle();
    while ((hclk_edge + 1) % PHASES != phase) next_cycle();
  endtask

  // One transfer, driven in the current cycle. Returns its response, read
  // data, wait states and the phase of the edge that takes its address.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output int response, output logic [31:0] read_data, output int waits,
                        output int phase);
    bit   error_first;
    bit   readyout;
    bit   hresp_value;
    int   cycles;

    response    = RESP_HUNG;
    read_data   = 32'h0;
    waits       = 0;
    error_first = 1'b0;
    phase       = (hclk_edge + 1) % PHASES;
    cut         = 1'b0;
    if (!hresetn) begin
      response = RESP_CUT;
      return;
    end

    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    next_cycle();
    if (cut) begin
      response = RESP_CUT;
      return;
    end

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : random_word();
    data_phase <= 1'b1;

    for (cycles = 0; cycles < AHB_TIMEOUT; cycles++) begin
      @(negedge hclk);
      readyout    = ahb_hreadyout;
      hresp_value = ahb_hresp;
      read_data   = ahb_hrdata;
      next_cycle();
      if (cut) begin
        response = RESP_CUT;
        return;
      end
      if (!readyout) begin
        waits++;
        if (error_first) fail($sformatf("%s 0x%03h: ERROR cycle not followed by hreadyout",
                                        access_name(write), address));
        error_first = hresp_value;
        continue;
      end
      if (hresp_value && !error_first) fail($sformatf("%s 0x%03h: one-cycle ERROR response", access_name(write), address));
      if (!hresp_value && error_first) fail($sformatf("%s 0x%03h: ERROR first cycle ended with OKAY", access_name(write), address));
      response   = hresp_value ? RESP_ERROR : RESP_OKAY;
      data_phase <= 1'b0;
      return;
    end

    fail($sformatf("%s 0x%03h: no response in %0d hclk cycles", access_name(write), address, AHB_TIMEOUT));
    finish_run();
  endtask

  // Checks response and read data of an access that was not cut.
  task automatic check_access(input bit write, input int response, input logic [31:0] read_data,
                              input logic [31:0] expected, input logic [31:0] other, input string what);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: %s of SCALE gave %s, expected OKAY", what, access_name(write), response_name(response)));
      return;
    end
    if (write) begin
      scale_value = expected & SCALE_MASK;
      return;
    end
    if (read_data === (expected & SCALE_MASK)) return;
    if (read_data === (other & SCALE_MASK)) begin
      scale_value = other & SCALE_MASK;
      return;
    end
    fail($sformatf("%s: SCALE read 0x%08h, expected 0x%08h", what, read_data, expected & SCALE_MASK));
  endtask

  task automatic check_waits(input int waits, input int expected, input bit write, input int phase,
                             input string what);
    if (waits != expected)
      fail($sformatf("%s: %s at phase %0d took %0d wait states, an access of that phase takes %0d",
                     what, access_name(write), phase, waits, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic power_on_reset();
    #1;
    core_rst_n <= 1'b0;
    hresetn    <= 1'b0;
    #(8 * HCLK_PERIOD);
    core_rst_n <= 1'b1;
    next_cycle();
    hresetn <= 1'b1;
  endtask

  // Holds hresetn for at least HOLD_CYCLES edges and releases it 1 ns after
  // the edge that puts the following access, edge_after edges later, on the
  // given phase.
  task automatic release_for(input int edge_after, input int phase);
    repeat (HOLD_CYCLES) next_cycle();
    while ((hclk_edge + edge_after) % PHASES != phase) next_cycle();
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int          response;
    logic [31:0] read_data;
    int          waits;
    int          phase;
    repeat (40) begin
      repeat (IDLE_CYCLES) next_cycle();
      access(1'b0, REG_ID, 32'h0, response, read_data, waits, phase);
      if (response == RESP_OKAY) begin
        if (read_data[31:16] !== 16'h5241 || read_data[7:0] !== 8'h01 || read_data[15:8] == 8'h00)
          fail($sformatf("ID read 0x%08h, expected 0x5241 NUM_FINGERS 0x01", read_data));
        return;
      end
    end
    fail("the bridge never answered OKAY after reset");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Reference wait states
  // ---------------------------------------------------------------------------

  // Two rounds of idle accesses at every phase; both must agree.
  task automatic measure_normal();
    int          response;
    logic [31:0] read_data;
    logic [31:0] value;
    int          waits;
    int          phase;
    for (int round = 0; round < 2; round++) begin
      for (int write = 0; write < 2; write++) begin
        for (int target = 0; target < PHASES; target++) begin
          idle_until_phase(IDLE_CYCLES, target);
          value = random_word();
          access(1'(write), REG_SCALE, value, response, read_data, waits, phase);
          check_access(1'(write), response, read_data, write ? value : scale_value, scale_value, "idle access");
          if (round == 0) normal_waits[write][phase] = waits;
          else check_waits(waits, normal_waits[write][phase], 1'(write), phase, "second idle access");
        end
      end
    end
    for (int write = 0; write < 2; write++) begin
      string line;
      line = "";
      for (int target = 0; target < PHASES; target++) line = {line, $sformatf(" %0d", normal_waits[write][target])};
      $display("idle %s wait states by phase:%s", access_name(1'(write)), line);
    end
  endtask

  // The first access after an hresetn that met an idle bus, taken at edge 1 to
  // 3 after the release, while the bus reset synchronizer still holds the bridge
  // or has just let it go. Two rounds must agree.
  task automatic measure_early();
    int          response;
    logic [31:0] read_data;
    logic [31:0] value;
    int          waits;
    int          phase;
    for (int round = 0; round < 2; round++) begin
      for (int edge_after = 1; edge_after <= EARLY_EDGES; edge_after++) begin
        for (int write = 0; write < 2; write++) begin
          for (int target = 0; target < PHASES; target++) begin
            repeat (IDLE_CYCLES) next_cycle();
            #(CUT_DELAY - DRIVE_DELAY);
            hresetn <= 1'b0;
            release_for(edge_after, target);
            repeat (edge_after - 1) next_cycle();
            value = random_word();
            access(1'(write), REG_SCALE, value, response, read_data, waits, phase);
            if (phase != target) fail($sformatf("early access at phase %0d, planned %0d", phase, target));
            check_access(1'(write), response, read_data, write ? value : scale_value, scale_value,
                         $sformatf("access at edge %0d after an idle hresetn", edge_after));
            if (round == 0) early_waits[edge_after][write][phase] = waits;
            else check_waits(waits, early_waits[edge_after][write][phase], 1'(write), phase,
                             $sformatf("second access at edge %0d after an idle hresetn", edge_after));
          end
        end
      end
    end
    for (int edge_after = 1; edge_after <= EARLY_EDGES; edge_after++) begin
      for (int write = 0; write < 2; write++) begin
        string line;
        line = "";
        for (int target = 0; target < PHASES; target++)
          line = {line, $sformatf(" %0d", early_waits[edge_after][write][target])};
        $display("%s at edge %0d after hresetn, wait states by phase:%s", access_name(1'(write)), edge_after, line);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // hresetn in each cycle of a handshake
  // ---------------------------------------------------------------------------

  // Cuts an access of the given direction in cycle cycle_index, counted from
  // its address phase (cycle 0), then serves the first access of the other
  // direction at edge edge_after after the release, on the given phase.
  task automatic cut_and_follow(input bit write, input int cycle_index, input int edge_after,
                                input int target);
    int          response;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] cut_value;
    logic [31:0] possible;
    int          waits;
    int          phase;
    int          expected;
    bit          follow_write;
    string       what;

    what = $sformatf("%s cut in cycle %0d, access at edge %0d after the release", access_name(write),
                     cycle_index, edge_after);

    // access and cut
    idle_until_phase(IDLE_CYCLES, 0);
    cut_value = random_word();
    fork
      access(write, REG_SCALE, cut_value, response, read_data, waits, phase);
      begin
        #(cycle_index * HCLK_PERIOD + CUT_DELAY - DRIVE_DELAY);
        hresetn <= 1'b0;
      end
    join
    if (response == RESP_OKAY) check_access(write, response, read_data, write ? cut_value : scale_value,
                                            scale_value, {what, ", finished before the cut"});
    else if (response != RESP_CUT) fail($sformatf("%s: response %s before the cut", what, response_name(response)));
    else if (cycle_index > normal_waits[write][0] + 1) fail($sformatf("%s: no response before the cut", what));
    possible = write && response == RESP_CUT ? cut_value : scale_value;

    // first access after the release
    release_for(edge_after, target);
    repeat (edge_after - 1) next_cycle();
    follow_write = !write;
    value = random_word();
    access(follow_write, REG_SCALE, value, response, read_data, waits, phase);
    if (phase != target) fail($sformatf("%s: access at phase %0d, planned %0d", what, phase, target));

    // A cut write may or may not have taken effect.
    if (follow_write) check_access(1'b1, response, read_data, value, value, what);
    else check_access(1'b0, response, read_data, scale_value, possible, what);

    expected = edge_after <= EARLY_EDGES ? early_waits[edge_after][follow_write][phase]
                                          : normal_waits[follow_write][phase];
    check_waits(waits, expected, follow_write, phase, what);
    if (edge_after == 1) checked_first++;
    else checked_late++;

    // the write of the follow-up access took effect
    if (follow_write) begin
      idle_until_phase(IDLE_CYCLES, (target + 5) % PHASES);
      access(1'b0, REG_SCALE, 32'h0, response, read_data, waits, phase);
      check_access(1'b0, response, read_data, scale_value, scale_value, {what, ", read back"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : run
    int cycles;
    int target;

    power_on_reset();
    wait_core_ready();
    measure_normal();
    measure_early();

    // Each cycle of the handshake from the address phase to some cycles after
    // hreadyout, followed by the first access at every edge 1 to LATE_EDGES
    // after the release. The phases of those accesses are spread over all 13.
    for (int write = 1; write >= 0; write--) begin
      cycles = normal_waits[write][0] + 2 + AFTER_CYCLES;
      for (int cycle_index = 0; cycle_index < cycles; cycle_index++) begin
        for (int edge_after = 1; edge_after <= LATE_EDGES; edge_after++) begin
          target = (cycle_index * 5 + edge_after * 3 + write * 7) % PHASES;
          cut_and_follow(1'(write), cycle_index, edge_after, target);
        end
      end
    end

    $display("first accesses checked: %0d in the first cycle after a release, %0d later", checked_first,
             checked_late);
    finish_run();
  end

endmodule
