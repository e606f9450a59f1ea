// -----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset and output check of rake
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD   = 8.138;
  localparam real HCLK_PERIOD   = 12.5;
  localparam real HCLK_START    = 3.1;
  localparam real UNKNOWN_NS    = 20.0;
  localparam real RESET_NS      = 64.0;
  localparam int  RUN_CYCLES    = 20000;
  localparam int  SAMPLE_CYCLES = 16;
  localparam int  MAX_SAMPLES   = 32768;
  localparam int  MAX_EVENTS    = 1024;
  localparam int  BUS_TIMEOUT   = 200;
  localparam int  MAX_REPORTS   = 10;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic           core_clk = 1'b0;
  logic           hclk     = 1'b0;
  logic           core_rst_n;
  logic           hresetn;
  logic [7:0]     rx_i;
  logic [7:0]     rx_q;
  logic           rx_valid;
  logic           rx_frame;
  logic [135:0]   pt_in_data;
  logic           sb_ready;
  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           scan_mode;
  logic           scan_en;
  logic [7:0]     scan_in;

  wire  [135:0]   pt_out_data;
  wire  [7:0]     sb_data;
  wire            sb_valid;
  wire            tpc_valid;
  wire            tpc_down;
  wire            ahb_hready;
  wire  [31:0]    ahb_hrdata;
  wire            ahb_hreadyout;
  wire            ahb_hresp;
  wire  [7:0]     scan_out;

  // The only slave on the bus, so HREADY is its own HREADYOUT once the bench
  // drives the bus. Before that the input is unknown and then held high.
  logic           bus_driven = 1'b0;
  logic           ready_idle;

  assign ahb_hready = bus_driven ? ahb_hreadyout : ready_idle;

  rake dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_frame      (rx_frame),
    .pt_in_data    (pt_in_data),
    .pt_out_data   (pt_out_data),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin : core_clock
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown reports
  // ---------------------------------------------------------------------------
  bit      checking  = 1'b0;
  int      unknowns  = 0;
  int      checks    = 0;
  int      reads     = 0;
  int      writes    = 0;
  int      errors    = 0;
  int      soft_bits = 0;
  int      commands  = 0;
  int      run_cycles;

  task automatic unknown(input string what, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS)
      $display("XCHECK unknown at %0.3f ns: %s = %s", $realtime, what, value);
  endtask

  // Core outputs are judged in the middle of every core_clk cycle.
  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(sb_valid))                   unknown("sb_valid", $sformatf("%b", sb_valid));
      if ($isunknown(tpc_valid))                  unknown("tpc_valid", $sformatf("%b", tpc_valid));
      if ($isunknown(tpc_down))                   unknown("tpc_down", $sformatf("%b", tpc_down));
      if ($isunknown(scan_out))                   unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(pt_out_data))                unknown("pt_out_data", $sformatf("%h", pt_out_data));
      if (sb_valid === 1'b1) begin
        soft_bits++;
        if ($isunknown(sb_data)) unknown("sb_data", $sformatf("%b", sb_data));
      end
      if (tpc_valid === 1'b1) commands++;
    end
  end

  // Bus outputs are judged in the middle of every hclk cycle as well.
  always @(negedge hclk) begin
    if (checking) begin
      checks++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] value);
    int waits;

    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < BUS_TIMEOUT);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? value : 32'h0;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < BUS_TIMEOUT);

    if (waits >= BUS_TIMEOUT) begin
      unknown($sformatf("bus access to 0x%03h", address), "no end");
    end else if (ahb_hresp === 1'b1) begin
      errors++;
      $display("XCHECK %0s 0x%03h: ERROR", write ? "write" : "read", address);
    end else if (write) begin
      writes++;
    end else begin
      reads++;
      $display("XCHECK read 0x%03h: OKAY %h", address, ahb_hrdata);
      if ($isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata of 0x%03h", address), $sformatf("%h", ahb_hrdata));
    end
    ahb_hwdata <= 32'h0;
  endtask

  // ---------------------------------------------------------------------------
  // Case replay
  // ---------------------------------------------------------------------------
  // The configuration and samples of one bench case give the datapath real
  // traffic. Events: [95:64] sample, [63:60] kind, [59:48] address, [47:16]
  // data, [15:0] argument. Values read are not compared here.
  logic [16:0] samples [MAX_SAMPLES];
  logic [95:0] events  [MAX_EVENTS];
  string       case_folder;
  int          sample_count = 0;
  int          event_count  = 0;
  int          next_event   = 0;
  int          sample_index = 0;
  int          hold_until   = 0;
  bit          playing      = 1'b0;

  initial begin : load_case
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/workload";
    for (int n = 0; n < MAX_SAMPLES; n++) samples[n] = 'x;
    for (int n = 0; n < MAX_EVENTS; n++) events[n] = 'x;
    $readmemh({case_folder, "/samples.hex"}, samples);
    $readmemh({case_folder, "/events.hex"}, events);
    while (sample_count < MAX_SAMPLES && !$isunknown(samples[sample_count])) sample_count++;
    while (event_count < MAX_EVENTS && !$isunknown(events[event_count])) event_count++;
    $display("XCHECK case %0s: %0d samples, %0d events", case_folder, sample_count, event_count);
  end

  task automatic play_event(input logic [95:0] event_word);
    logic [3:0]  kind;
    logic [11:0] address;
    logic [31:0] value;
    kind    = event_word[63:60];
    address = event_word[59:48];
    value   = event_word[47:16];
    case (kind)
      4'd1, 4'd2:       bus_access(1'b1, address, 3'd2, value);
      4'd3, 4'd4, 4'd7: bus_access(1'b0, address, 3'd2, 32'h0);
      4'd5:             hold_until = sample_index + event_word[15:0];
      default:          ;
    endcase
  endtask

  initial begin : bus_master
    wait (bus_driven);
    repeat (4) @(posedge hclk);

    // first access, possibly while the core is still coming up
    bus_access(1'b0, 12'h000, 3'd2, 32'h0);
    repeat (12) @(posedge hclk);

    // ID and ERROR responses
    bus_access(1'b0, 12'h000, 3'd2, 32'h0);
    bus_access(1'b0, 12'h004, 3'd0, 32'h0);
    bus_access(1'b0, 12'hFFC, 3'd2, 32'h0);

    // configuration, then samples
    while (next_event < event_count && events[next_event][95:64] == 0) begin
      play_event(events[next_event]);
      next_event++;
    end
    playing = 1'b1;

    forever begin
      @(posedge hclk);
      while (next_event < event_count && events[next_event][95:64] <= sample_index) begin
        play_event(events[next_event]);
        next_event++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core traffic
  // ---------------------------------------------------------------------------
  int core_cycle = 0;

  always @(posedge core_clk) begin
    if (playing) begin
      core_cycle <= core_cycle + 1;
      if (core_cycle % SAMPLE_CYCLES == 0 && sample_index < sample_count) begin
        rx_valid     <= 1'b1;
        rx_frame     <= samples[sample_index][16];
        rx_i         <= samples[sample_index][15:8];
        rx_q         <= samples[sample_index][7:0];
        sample_index <= sample_index + 1;
      end else begin
        rx_valid     <= 1'b0;
      end
      sb_ready <= sample_index >= hold_until;
      if (core_cycle % 50 == 25)
        pt_in_data <= {8{17'(core_cycle * 1237)}};
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  initial begin : stimulus
    // every input but the clocks unknown
    core_rst_n = 1'bx;
    hresetn    = 1'bx;
    rx_i       = 'x;
    rx_q       = 'x;
    rx_valid   = 1'bx;
    rx_frame   = 1'bx;
    pt_in_data = 'x;
    sb_ready   = 1'bx;
    ahb_hsel   = 1'bx;
    ahb_haddr  = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = 'x;
    ready_idle = 1'bx;
    scan_mode  = 1'bx;
    scan_en    = 1'bx;
    scan_in    = 'x;
    #(UNKNOWN_NS);

    // both resets, inputs idle
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    rx_i       = 8'h00;
    rx_q       = 8'h00;
    rx_valid   = 1'b0;
    rx_frame   = 1'b0;
    pt_in_data = '0;
    sb_ready   = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'h000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'h0;
    ready_idle = 1'b1;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'h00;
    #(RESET_NS);

    // release and run
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    checking   = 1'b1;
    bus_driven = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = RUN_CYCLES;
    wait (playing);
    repeat (run_cycles) @(posedge core_clk);

    $display("XCHECK end at %0.3f ns: %0d cycle checks, %0d writes, %0d reads, %0d ERROR responses",
             $realtime, checks, writes, reads, errors);
    $display("XCHECK sb_valid high in %0d cycles, tpc_valid in %0d, %0d unknowns", soft_bits, commands, unknowns);

    // A run that never saw a read or a soft bit has not tested the data checks.
    if (sample_count == 0) $display("XCHECK no samples in %0s", case_folder);
    if (reads == 0)        $display("XCHECK no read completed");
    if (soft_bits == 0)    $display("XCHECK sb_valid never rose");
    if (unknowns == 0 && sample_count > 0 && reads > 0 && soft_bits > 0) $display("XCHECK PASS");
    else                                                                 $display("XCHECK FAIL");
    $finish;
  end

endmodule
