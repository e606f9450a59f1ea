// -----------------------------------------------------------------------------
// long_tb.sv  Testbench of long runs on a repeating input
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module long_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  MAX_SAMPLES     = 1 << 17;
  localparam int  MAX_EVENTS      = 4096;
  localparam int  MAX_SOFT_BITS   = 1 << 18;
  localparam int  MAX_COMMANDS    = 4096;
  localparam int  MAX_ERRORS      = 20;
  localparam int  QUEUE_SIZE      = 256;
  localparam int  SAMPLE_CYCLES   = 16;
  localparam int  TPC_BOUND       = 12;
  localparam int  TPC_ALONE       = 1;
  localparam int  TPC_BANK_FREE   = 2;
  localparam int  AHB_TIMEOUT     = 200;
  localparam int  QUIET_CYCLES    = 256;
  localparam real HCLK_PERIOD     = 12.5;
  localparam real CORE_START      = 0.7;
  localparam real HCLK_START      = 3.3;
  localparam real RESET_LENGTH    = 64.0;
  localparam real DRIVE_DELAY     = 1.0;

  localparam int  RESP_OKAY       = 1;
  localparam int  RESP_ERROR      = 2;
  localparam int  RESP_HUNG       = 4;

  localparam int  KIND_WRITE      = 1;
  localparam int  KIND_READ       = 3;
  localparam int  KIND_END        = 6;
  localparam int  KIND_MASKED     = 7;
  localparam int  KIND_PAIR       = 10;
  localparam int  PAIR_EARLIEST   = 8;
  localparam int  PAIR_LATEST     = 47;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic         core_clk      = 1'b0;
  logic         hclk          = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         hresetn       = 1'b1;
  logic [7:0]   rx_i          = 8'h00;
  logic [7:0]   rx_q          = 8'h00;
  logic         rx_valid      = 1'b0;
  logic         rx_frame      = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = 12'h000;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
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
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_frame      (rx_frame),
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
    .ahb_hsize     (3'd2),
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

  string        test_name       = "";
  real          core_period     = 8.138;
  real          watchdog_ns     = 0.0;
  int           error_count     = 0;
  bit           finished        = 1'b0;
  int           num_fingers     = 12;

  // case files
  logic [23:0]  sample_words  [0:MAX_SAMPLES-1];
  logic [96:0]  event_words   [0:MAX_EVENTS-1];
  logic [8:0]   soft_words    [0:MAX_SOFT_BITS-1];
  logic [32:0]  command_words [0:MAX_COMMANDS-1];
  int           num_samples     = 0;
  int           num_events      = 0;
  int           num_soft_bits   = 0;
  int           num_commands    = 0;
  int           num_bus_events  = 0;
  int           first_timed     = 0;
  int           end_index       = -1;

  // clocks
  real          core_rise         = 0.0;
  real          core_rise_before  = 0.0;
  real          hclk_rise         = 0.0;
  real          hclk_stretch      = 0.0;
  real          hclk_stretch_from = 0.0;

  // core domain
  int           core_cycle      = 0;
  int           core_up         = 0;
  bit           playing         = 1'b0;
  int           play_start      = 0;
  int           current_sample  = -1;
  int           next_event      = 0;
  bit           case_done       = 1'b0;

  // output monitors
  int           soft_seen       = 0;
  int           commands_seen   = 0;
  bit           tpc_previous    = 1'b0;

  // bus events
  int           event_target [0:MAX_EVENTS-1];
  int           queue_data [0:QUEUE_SIZE-1];
  int           queue_head      = 0;
  int           queue_tail      = 0;
  bit           event_busy      = 1'b0;
  int           events_done     = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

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
    if (error_count <= MAX_ERRORS) $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, text);
    if (error_count == MAX_ERRORS) $display("further errors are counted but not printed");
  endtask

  function automatic string command_name(input bit down);
    if (down) return "down";
    return "up";
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    #(CORE_START);
    forever begin
      core_rise_before = core_rise;
      core_rise        = $realtime;
      core_clk         = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fabric_clock
    #(HCLK_START);
    forever begin
      hclk_rise = $realtime;
      hclk      = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;

      // A longer low phase only ever adds slack, so a stop pair may stretch one
      if (hclk_stretch > 0.0 && $realtime > hclk_stretch_from) begin
        #(HCLK_PERIOD / 2.0 + hclk_stretch);
        hclk_stretch = 0.0;
      end else begin
        #(HCLK_PERIOD / 2.0);
      end
    end
  end

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns (sample %0d, soft bits %0d of %0d, TPC %0d of %0d)",
                   watchdog_ns, current_sample, soft_seen, num_soft_bits, commands_seen, num_commands));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s is missing", path));
    else $fclose(handle);
  endtask

  function automatic int event_index(input int n);
    return int'(event_words[n][95:64]);
  endfunction

  function automatic int event_kind(input int n);
    return int'(event_words[n][63:60]);
  endfunction

  task automatic load_case();
    string folder;
    int    last_index;
    folder = {"tests/cases/", test_name, "/"};
    open_check({folder, "samples.hex"});
    open_check({folder, "events.hex"});
    open_check({folder, "softbits.hex"});
    open_check({folder, "tpc.hex"});
    if (error_count > 0) return;

    foreach (sample_words[n])  sample_words[n]  = '1;
    foreach (event_words[n])   event_words[n]   = '1;
    foreach (soft_words[n])    soft_words[n]    = '1;
    foreach (command_words[n]) command_words[n] = '1;
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "softbits.hex"}, soft_words);
    $readmemh({folder, "tpc.hex"}, command_words);

    while (num_samples < MAX_SAMPLES && !sample_words[num_samples][23]) num_samples++;
    while (num_events < MAX_EVENTS && !event_words[num_events][96]) num_events++;
    while (num_soft_bits < MAX_SOFT_BITS && !soft_words[num_soft_bits][8]) num_soft_bits++;
    while (num_commands < MAX_COMMANDS && !command_words[num_commands][32]) num_commands++;

    // format
    if (num_samples == 0) fail("samples.hex holds no sample");
    else if (!sample_words[0][16]) fail("samples.hex line 1: the period does not start with rx_frame");
    for (int n = 0; n < num_samples; n++)
      if (sample_words[n][19:17] != 3'b000) fail($sformatf("samples.hex line %0d: bits above rx_frame set", n + 1));
    if (num_soft_bits % 2 != 0) fail("softbits.hex holds an odd number of soft bits");
    for (int n = 0; n < num_commands; n++) begin
      if (command_words[n][31:29] != 3'b000)
        fail($sformatf("tpc.hex line %0d: bits above down set", n + 1));
      if (command_words[n][27:24] > TPC_BANK_FREE)
        fail($sformatf("tpc.hex line %0d: unknown latency class %0d", n + 1, command_words[n][27:24]));
      if ((command_words[n][27:24] == TPC_BANK_FREE) != (command_words[n][23:20] != 4'h0))
        fail($sformatf("tpc.hex line %0d: latency class %0d with %0d extra cycles", n + 1,
                       command_words[n][27:24], command_words[n][23:20]));
    end

    // Only plain writes, reads, stop pairs and the end are played here
    last_index = 0;
    for (int n = 0; n < num_events; n++) begin
      int kind;
      kind = event_kind(n);
      if (event_index(n) < last_index) fail($sformatf("events.hex line %0d: sample index goes back", n + 1));
      last_index = event_index(n);
      if (kind != KIND_WRITE && kind != KIND_READ && kind != KIND_END && kind != KIND_MASKED && kind != KIND_PAIR)
        fail($sformatf("events.hex line %0d: kind %0d is not played by this bench", n + 1, kind));
      if (kind == KIND_PAIR && (last_index == 0 || event_words[n][59:48] != REG_CTRL || !event_words[n][16]))
        fail($sformatf("events.hex line %0d: stop pair other than a mid-run CTRL write with run set", n + 1));
      if (kind == KIND_PAIR && (event_words[n][15:0] < PAIR_EARLIEST || event_words[n][15:0] > PAIR_LATEST))
        fail($sformatf("events.hex line %0d: stop pair at cycle %0d of its sample", n + 1, event_words[n][15:0]));
      if (kind != KIND_END && event_words[n][49:48] != 2'b00)
        fail($sformatf("events.hex line %0d: address not word aligned", n + 1));
      if (kind == KIND_END && end_index < 0) end_index = last_index;
      if (kind != KIND_END) num_bus_events++;
      if (last_index == 0) first_timed = n + 1;
    end
    if (end_index < 0) fail("events.hex has no end event");
    $display("case %s: period of %0d samples, %0d events, %0d soft bits, %0d TPC commands, end at sample %0d",
             test_name, num_samples, num_events, num_soft_bits, num_commands, end_index);
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  // The stream runs on while a command is missing, so only the first soft bit
  // beyond the file is reported
  task automatic accept_soft_bit(input logic [7:0] value);
    if (soft_seen >= num_soft_bits) begin
      if (soft_seen == num_soft_bits)
        fail($sformatf("soft bit %0d (%02h) beyond the %0d expected", soft_seen, value, num_soft_bits));
      soft_seen++;
      return;
    end
    if (value != soft_words[soft_seen][7:0])
      fail($sformatf("soft bit %0d (%s of pair %0d): got %02h, expected %02h", soft_seen,
                     soft_seen % 2 == 0 ? "I" : "Q", soft_seen / 2, value, soft_words[soft_seen][7:0]));
    soft_seen++;
  endtask

  // The latency runs from the core cycle of the sample of the last TPC chip
  // to the cycle in which tpc_valid is high
  task automatic accept_command(input bit down);
    logic [31:0] word;
    int          sample;
    int          latency;
    int          bound;
    if (commands_seen >= num_commands) begin
      fail($sformatf("TPC command %0d (%s) beyond the %0d expected", commands_seen, command_name(down),
                     num_commands));
      commands_seen++;
      return;
    end
    word    = command_words[commands_seen][31:0];
    sample  = int'(word[19:0]);
    latency = (core_cycle - 1) - (play_start + SAMPLE_CYCLES * sample);
    case (int'(word[27:24]))
      TPC_ALONE:     bound = TPC_BOUND;
      TPC_BANK_FREE: bound = TPC_BOUND + int'(word[23:20]);
      default:       bound = TPC_BOUND + 3 * (num_fingers - 1);
    endcase
    if (down != word[28])
      fail($sformatf("TPC command %0d: got %s, expected %s", commands_seen, command_name(down),
                     command_name(word[28])));
    if (latency < 1 || latency > bound)
      fail($sformatf("TPC command %0d: latency %0d cycles from sample %0d, class %0d bound %0d",
                     commands_seen, latency, sample, word[27:24], bound));
    commands_seen++;
  endtask

  // ---------------------------------------------------------------------------
  // Core domain: monitors and sample driver
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin : core_tick
    logic [23:0] word;

    core_cycle++;

    // outputs
    if (!core_rst_n) begin
      core_up      = 0;
      tpc_previous = 1'b0;
    end else begin
      if (core_up < 1000) core_up++;
      if (core_up > 3 && $isunknown({sb_valid, tpc_valid, tpc_down}))
        fail("unknown value on sb_valid, tpc_valid or tpc_down");
      if (core_up > 3 && sb_valid === 1'b1 && $isunknown(sb_data))
        fail("unknown value on sb_data with sb_valid");
      if (sb_valid === 1'b1) accept_soft_bit(sb_data);
      if (tpc_valid === 1'b1 && tpc_previous) fail("tpc_valid high in two consecutive cycles");
      tpc_previous = tpc_valid === 1'b1;
      if (tpc_valid === 1'b1) accept_command(tpc_down);
    end

    // Sample n repeats word n mod the period, from play_start + 16 n
    rx_valid <= 1'b0;
    if (playing && core_cycle >= play_start && (core_cycle - play_start) % SAMPLE_CYCLES == 0) begin
      current_sample = (core_cycle - play_start) / SAMPLE_CYCLES;
      dispatch_events(current_sample);
      word     = sample_words[current_sample % num_samples];
      rx_valid <= 1'b1;
      rx_frame <= word[16];
      rx_i     <= word[15:8];
      rx_q     <= word[7:0];
    end

    // The stream runs on, so samples stop as soon as every expected output is in
    if (playing && soft_seen >= num_soft_bits && commands_seen >= num_commands && events_done >= num_bus_events
        && queue_head == queue_tail && !event_busy) begin
      playing   = 1'b0;
      case_done = 1'b1;
    end
  end

  task automatic dispatch_events(input int sample);
    while (next_event < num_events && event_index(next_event) <= sample) begin
      if (event_kind(next_event) == KIND_END) begin
        if (soft_seen < num_soft_bits || commands_seen < num_commands)
          fail($sformatf("end at sample %0d: %0d of %0d soft bits and %0d of %0d TPC commands seen",
                         sample, soft_seen, num_soft_bits, commands_seen, num_commands));
        else
          fail($sformatf("end at sample %0d: bus events still waiting", sample));
        finish_run();
        return;
      end
      event_target[next_event] = core_cycle + int'(event_words[next_event][15:0]);
      queue_data[queue_tail % QUEUE_SIZE] = next_event;
      queue_tail++;
      next_event++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output int response, output logic [31:0] read_data);
    bit readyout;
    bit error;
    response  = RESP_HUNG;
    read_data = 32'h0;
    next_cycle();
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    next_cycle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : 32'h0;
    data_phase <= 1'b1;
    for (int cycle = 0; cycle < AHB_TIMEOUT; cycle++) begin
      @(negedge hclk);
      readyout  = ahb_hreadyout;
      error     = ahb_hresp;
      read_data = ahb_hrdata;
      next_cycle();
      if (!readyout) continue;
      response   = error ? RESP_ERROR : RESP_OKAY;
      data_phase <= 1'b0;
      return;
    end
    fail($sformatf("access 0x%03h: no response in %0d hclk cycles", address, AHB_TIMEOUT));
    finish_run();
  endtask

  // Waits out the data phase in progress, which ends at an edge with HREADY high
  task automatic data_phase_end(input string prefix, output int response);
    bit readyout;
    bit error;
    for (int cycle = 0; cycle < AHB_TIMEOUT; cycle++) begin
      @(negedge hclk);
      readyout = ahb_hreadyout;
      error    = ahb_hresp;
      next_cycle();
      if (!readyout) continue;
      response = error ? RESP_ERROR : RESP_OKAY;
      return;
    end
    response = RESP_HUNG;
    fail($sformatf("%s: no response in %0d hclk cycles", prefix, AHB_TIMEOUT));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Stop pair
  // ---------------------------------------------------------------------------

  // The request of the first write opens at the hclk edge after the one that
  // takes its address, and the write takes effect at the third core_clk edge
  // after it. One hclk low phase is stretched so that the request edge falls
  // half a core_clk period before the edge two cycles ahead of the target, as
  // the locked bench places a timed write. The second write's address phase
  // is held in the first write's data phase and taken at the edge that ends it.
  task automatic stop_pair(input int n, input int target);
    real         period;
    real         landing;
    real         request;
    real         start;
    real         stretch;
    int          response;
    logic [31:0] data;
    string       prefix;

    prefix = $sformatf("event %0d at sample %0d, stop pair", n + 1, event_index(n));
    data   = event_words[n][47:16];

    // core_cycle and core_rise are read between edges, where both are settled
    @(negedge core_clk);
    period  = core_rise - core_rise_before;
    landing = core_rise + real'(target - core_cycle) * period;
    request = landing - 2.5 * period;
    while (hclk_rise + 4.0 * HCLK_PERIOD <= request) @(posedge hclk);
    start   = hclk_rise + HCLK_PERIOD;
    stretch = request - start - 2.0 * HCLK_PERIOD;
    if (stretch < 0.0) begin
      fail($sformatf("%s: bus free too late for core cycle %0d", prefix, target - play_start));
      return;
    end
    hclk_stretch_from = start + HCLK_PERIOD / 4.0;
    hclk_stretch      = stretch;

    // address phase of the first write
    next_cycle();
    if ($realtime - DRIVE_DELAY - start > 0.01 || start - $realtime + DRIVE_DELAY > 0.01)
      fail($sformatf("%s: address phase at %0.3f ns, planned after %0.3f ns", prefix, $realtime, start));
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= REG_CTRL;
    ahb_hwrite <= 1'b1;
    next_cycle();

    // data phase of the first, address phase of the second
    ahb_hwdata <= {data[31:1], 1'b0};
    data_phase <= 1'b1;
    data_phase_end({prefix, ", run cleared"}, response);
    if (response != RESP_OKAY) fail($sformatf("%s: write of 0x%08h not OKAY", prefix, {data[31:1], 1'b0}));

    // data phase of the second
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    data_phase_end({prefix, ", run set"}, response);
    if (response != RESP_OKAY) fail($sformatf("%s: write of 0x%08h not OKAY", prefix, data));
    data_phase <= 1'b0;

    if (hclk_stretch != 0.0 || core_rise - core_rise_before - period > 0.01 || period - core_rise + core_rise_before > 0.01)
      fail($sformatf("%s: clocks moved while it was placed", prefix));
  endtask

  task automatic play_event(input int n);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] read_data;
    int          response;
    string       prefix;

    address = event_words[n][59:48];
    data    = event_words[n][47:16];
    prefix  = $sformatf("event %0d at sample %0d, 0x%03h", n + 1, event_index(n), address);
    if (event_kind(n) == KIND_PAIR) begin
      stop_pair(n, event_target[n]);
    end else if (event_kind(n) == KIND_WRITE) begin
      transfer(1'b1, address, data, response, read_data);
      if (response != RESP_OKAY) fail($sformatf("%s: write of 0x%08h not OKAY", prefix, data));
    end else begin
      mask = event_kind(n) == KIND_MASKED ? {16'hffff, event_words[n][15:0]} : 32'hffff_ffff;
      transfer(1'b0, address, 32'h0, response, read_data);
      if (response != RESP_OKAY) fail($sformatf("%s: read not OKAY", prefix));
      else if ((read_data & mask) != (data & mask))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", prefix, read_data, data, mask));
    end
    events_done++;
  endtask

  initial begin : event_thread
    forever begin
      wait (queue_tail != queue_head);
      event_busy = 1'b1;
      while (queue_tail != queue_head) begin
        play_event(queue_data[queue_head % QUEUE_SIZE]);
        queue_head++;
      end
      event_busy = 1'b0;
    end
  end

  task automatic wait_core_ready();
    int          response;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      transfer(1'b0, REG_ID, 32'h0, response, read_data);
      if (response == RESP_OKAY) begin
        num_fingers = int'(read_data[15:8]);
        if (read_data[31:16] != 16'h5241 || num_fingers < 8 || num_fingers > 16) begin
          fail($sformatf("ID reads 0x%08h", read_data));
          num_fingers = 12;
        end
        return;
      end
    end
    fail("configuration port never answered OKAY after reset");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  // Both resets fall at 1 ns, so that asynchronous resets see an edge in every
  // register, gated or not
  task automatic power_on_reset();
    #1;
    core_rst_n <= 1'b0;
    hresetn    <= 1'b0;
    #(9.0 + 2.0 * RESET_LENGTH);
    core_rst_n <= 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn <= 1'b1;
  endtask

  // Index-0 events run before the samples start, and the samples then wait for
  // the start-up sweep of the banks
  task automatic configure();
    logic [31:0] status;
    int          response;
    for (int n = 0; n < first_timed; n++)
      if (event_kind(n) != KIND_END) play_event(n);
    next_event = first_timed;
    for (int attempt = 0; attempt < 200; attempt++) begin
      transfer(1'b0, REG_STATUS, 32'h0, response, status);
      if (response == RESP_OKAY && !status[2]) return;
    end
    fail("STATUS.sweep_busy still set 200 reads after configuration");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      error_count++;
      finish_run();
      disable main;
    end
    load_case();
    if (error_count > 0) begin
      finish_run();
      disable main;
    end

    watchdog_ns = 3.0 * real'(end_index + 1024) * SAMPLE_CYCLES * core_period + 3.0e6;
    power_on_reset();
    wait_core_ready();
    configure();

    @(posedge core_clk);
    play_start = core_cycle + 2;
    playing    = 1'b1;
    wait (case_done);

    // No output may follow the last expected one
    repeat (QUIET_CYCLES) @(posedge core_clk);
    $display("case %s complete at %0.0f ns after %0d samples: %0d soft bits, %0d TPC commands",
             test_name, $realtime, current_sample + 1, soft_seen, commands_seen);
    finish_run();
  end

endmodule
