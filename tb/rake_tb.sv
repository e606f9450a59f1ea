// -----------------------------------------------------------------------------
// rake_tb.sv  Self-checking top-level testbench of the rake receiver
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rake_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  MAX_SAMPLES     = 1 << 17;
  localparam int  MAX_EVENTS      = 4096;
  localparam int  MAX_SOFT_BITS   = 1 << 16;
  localparam int  MAX_COMMANDS    = 4096;
  localparam int  MAX_ERRORS      = 20;
  localparam int  QUEUE_SIZE      = 256;
  localparam int  SAMPLE_CYCLES   = 16;
  localparam int  TPC_BOUND       = 12;
  localparam int  TPC_ALONE       = 1;
  localparam int  TPC_BANK_FREE   = 2;
  localparam int  CORE_RELEASE    = 2;
  localparam int  AHB_TIMEOUT     = 200;
  localparam int  EVENT_SLOT      = 0;
  localparam int  MAIN_SLOT       = 16;
  localparam int  TIMED_SLOT      = 30;
  localparam int  SLOTS           = 32;
  localparam real HCLK_PERIOD     = 12.5;
  localparam real CORE_START      = 0.7;
  localparam real HCLK_START      = 3.3;
  localparam real RESET_LENGTH    = 64.0;
  localparam real CORE_STEP       = 3.7;
  localparam real HCLK_LEAD       = 0.5;
  localparam real DRIVE_DELAY     = 1.0;

  // The master drives 1 ns after each hclk edge, because Verilator can let a
  // coroutine's write at an edge reach the design in that same edge. 64 ns is
  // 5.12 hclk periods, so a reset asserted 0.5 ns before an edge can be released
  // 1 ns after an edge, synchronously, at exactly its minimum length.
  localparam real HRESET_OFFSET   = HCLK_PERIOD - DRIVE_DELAY - HCLK_LEAD;
  localparam real HRESET_HOLD     = RESET_LENGTH - HCLK_LEAD - DRIVE_DELAY;

  localparam int  RESP_NONE       = 0;
  localparam int  RESP_OKAY       = 1;
  localparam int  RESP_ERROR      = 2;
  localparam int  RESP_CUT        = 3;
  localparam int  RESP_HUNG       = 4;

  localparam int  RESET_HCLK      = 1;
  localparam int  RESET_CORE      = 2;
  localparam int  RESET_BOTH      = 3;

  localparam logic [135:0] PT_QUIET = {8{17'h0a5c3}};

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ASSIGN      = 12'h00c;
  localparam logic [11:0] REG_BANK_ACTIVE = 12'h010;
  localparam logic [11:0] REG_DPCH        = 12'h014;
  localparam logic [11:0] REG_DESKEW      = 12'h018;
  localparam logic [11:0] REG_SLOTFMT     = 12'h01c;
  localparam logic [11:0] REG_SCALE       = 12'h020;
  localparam logic [11:0] REG_SIR_THRESH  = 12'h024;
  localparam logic [11:0] REG_RLS_MAP     = 12'h028;
  localparam logic [11:0] REG_CM_CFG      = 12'h02c;
  localparam logic [11:0] REG_SB_LOST     = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h034;
  localparam logic [11:0] REG_CM_PATTERN  = 12'h040;
  localparam logic [11:0] REG_SIR_S       = 12'h080;
  localparam logic [11:0] REG_SIR_I       = 12'h0a0;
  localparam logic [11:0] REG_FINGER      = 12'h100;

  localparam int          KIND_RO         = 0;
  localparam int          KIND_RW         = 1;
  localparam int          KIND_W1C        = 2;

  localparam logic [31:0] DESKEW_RESET    = 32'h0000_0100;
  localparam logic [31:0] SLOTFMT_RESET   = 32'h0001_0000;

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
  logic [135:0] pt_in_data    = PT_QUIET;
  logic         sb_ready      = 1'b1;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = 12'h000;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = 32'h0;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = 8'h00;

  wire  [135:0] pt_out_data;
  wire  [7:0]   sb_data;
  wire          sb_valid;
  wire          tpc_valid;
  wire          tpc_down;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  // The bench is the only master and the only slave besides a foreign one,
  // so hready is the response of whichever slave owns the data phase.
  logic         data_phase_dut     = 1'b0;
  logic         data_phase_foreign = 1'b0;
  logic         foreign_ready      = 1'b1;
  wire          ahb_hready = data_phase_foreign ? foreign_ready
                           : data_phase_dut     ? ahb_hreadyout
                           :                      1'b1;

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
  // Run state
  // ---------------------------------------------------------------------------

  string        test_name       = "";
  real          core_period     = 8.138;
  real          watchdog_ns     = 0.0;
  int           error_count     = 0;
  int           print_errors    = MAX_ERRORS;
  bit           finished        = 1'b0;
  bit           quiet           = 1'b0;
  bit           jitter          = 1'b0;
  int           num_fingers     = 12;
  logic [31:0]  random_state    = 32'h2545_f491;

  // case files
  logic [23:0]  sample_words  [0:MAX_SAMPLES-1];
  logic [96:0]  event_words   [0:MAX_EVENTS-1];
  logic [8:0]   soft_words    [0:MAX_SOFT_BITS-1];
  logic [32:0]  command_words [0:MAX_COMMANDS-1];
  int           num_samples     = 0;
  int           num_events      = 0;
  int           num_soft_bits   = 0;
  int           num_commands    = 0;
  int           events_to_issue = 0;
  int           end_index       = -1;
  int           case_sf_log     = -1;
  bit           case_has_holds  = 1'b0;

  // core domain
  int           core_cycle      = 0;
  int           core_up         = 0;
  bit           monitor_core    = 1'b0;
  bit           play_active     = 1'b0;
  bit           free_run        = 1'b0;
  bit           dispatch_enable = 1'b0;
  bit           compare_outputs = 1'b0;
  bit           case_done       = 1'b0;
  bit           case_failed     = 1'b0;
  int           play_start      = 0;
  int           current_sample  = -1;
  int           next_event      = 0;
  bit           event_preissued [0:MAX_EVENTS-1];
  logic [135:0] pt_history [0:3];
  int           hold_end        = 0;

  // soft-bit and TPC monitors
  int           soft_seen       = 0;
  logic [7:0]   soft_first      = 8'h00;
  int           pair_cycle [0:MAX_SOFT_BITS/2-1];
  realtime      pair_time  [0:MAX_SOFT_BITS/2-1];
  bit           stall_pending   = 1'b0;
  logic [7:0]   stall_data      = 8'h00;
  int           commands_seen   = 0;
  bit           tpc_previous    = 1'b0;
  int           hold_count      = 0;
  bit           overflow_cleared = 1'b0;
  bit           late_cleared     = 1'b0;
  int           commands_due     = 0;

  // timed writes
  bit           timed_pending    = 1'b0;
  int           timed_event      = -1;
  int           timed_cycle      = 0;
  real          core_rise        = 0.0;
  real          core_rise_before = 0.0;
  real          hclk_rise        = 0.0;
  real          hclk_stretch     = 0.0;
  real          hclk_stretch_from = 0.0;

  // core reset in mid-traffic
  int           reset_event      = -1;
  bit           reset_busy       = 1'b0;

  // replay after CTRL.run is cleared and set again
  bit           replay          = 1'b0;
  logic [15:0]  carried_drops   = 16'h0;
  logic [15:0]  carried_lost    = 16'h0;
  logic [1:0]   carried_status  = 2'b00;

  // AHB master
  bit           bus_locked      = 1'b0;
  bit           hreset_hit      = 1'b0;
  real          hreset_fall     = 0.0;
  bit           idle_check      = 1'b0;
  bit           hclk_up         = 1'b0;
  event         address_phase;
  int           queue_data [0:QUEUE_SIZE-1];
  int           queue_head      = 0;
  int           queue_tail      = 0;
  bit           event_busy      = 1'b0;
  bit           xfer_write   [0:SLOTS-1];
  bit           xfer_foreign [0:SLOTS-1];
  logic [11:0]  xfer_addr    [0:SLOTS-1];
  logic [31:0]  xfer_wdata   [0:SLOTS-1];
  logic [2:0]   xfer_size    [0:SLOTS-1];
  logic [31:0]  xfer_rdata   [0:SLOTS-1];
  int           xfer_resp    [0:SLOTS-1];
  int           xfer_event   [0:SLOTS-1];
  real          xfer_begin   [0:SLOTS-1];
  real          xfer_end     [0:SLOTS-1];
  real          handshake_ns    = 0.0;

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
    if (error_count <= print_errors)
      $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, text);
    if (error_count == print_errors) $display("further errors are counted but not printed");
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_CUT:   return "cut by reset";
      RESP_HUNG:  return "hung";
      default:    return "none";
    endcase
  endfunction

  function automatic string command_name(input bit down);
    if (down) return "down";
    return "up";
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // ---------------------------------------------------------------------------
  // Register table
  // ---------------------------------------------------------------------------

  function automatic bit reg_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= REG_DROP_COUNT) return 1'b1;
    if (address >= REG_CM_PATTERN && address < REG_CM_PATTERN + 12'h020) return 1'b1;
    if (address >= REG_SIR_S && address < REG_SIR_S + 12'h018) return 1'b1;
    if (address >= REG_SIR_I && address < REG_SIR_I + 12'h018) return 1'b1;
    if (address >= REG_FINGER && int'(address) < int'(REG_FINGER) + 16 * num_fingers) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reg_kind(input logic [11:0] address);
    if (address == REG_ID || address == REG_SB_LOST || address == REG_DROP_COUNT) return KIND_RO;
    if (address >= REG_SIR_S && address < REG_FINGER) return KIND_RO;
    if (address == REG_STATUS) return KIND_W1C;
    return KIND_RW;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] address);
    if (address >= REG_FINGER) begin
      case (address[3:2])
        2'd0:    return 32'h0003_ffff;
        2'd1:    return 32'h0003_ffff;
        2'd2:    return 32'h0000_71ff;
        default: return 32'h0000_00ff;
      endcase
    end
    if (address >= REG_SIR_S) return 32'h000f_ffff;
    if (address >= REG_CM_PATTERN) return 32'h0001_7fff;
    case (address)
      REG_ID:          return 32'hffff_ffff;
      REG_CTRL:        return 32'h0000_0003;
      REG_STATUS:      return 32'h0000_0007;
      REG_ASSIGN:      return (32'h1 << num_fingers) - 32'h1;
      REG_BANK_ACTIVE: return 32'h0000_003f;
      REG_DPCH:        return 32'h0000_ff07;
      REG_DESKEW:      return 32'h0000_0fff;
      REG_SLOTFMT:     return 32'h000f_03ff;
      REG_SCALE:       return 32'h0007_0f0f;
      REG_SIR_THRESH:  return 32'h0000_00ff;
      REG_RLS_MAP:     return 32'h0003_ffff;
      REG_CM_CFG:      return 32'h0000_0077;
      default:         return 32'h0000_ffff;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [11:0] address);
    case (address)
      REG_ID:      return {16'h5241, 8'(num_fingers), 8'h01};
      REG_DESKEW:  return DESKEW_RESET;
      REG_SLOTFMT: return SLOTFMT_RESET;
      default:     return 32'h0;
    endcase
  endfunction

  // Two legal values per writable register, as far apart in their bits as the
  // field ranges allow.
  function automatic logic [31:0] reg_pattern(input logic [11:0] address, input bit second);
    if (address >= REG_FINGER) begin
      case (address[3:2])
        2'd0, 2'd1: return second ? 32'h0001_5555 : 32'h0002_aaaa;
        2'd2:       return second ? 32'h0000_20aa : 32'h0000_5155;
        default:    return second ? 32'h0000_006a : 32'h0000_0095;
      endcase
    end
    if (address >= REG_CM_PATTERN) return second ? 32'h0000_5555 : 32'h0001_2aaa;
    case (address)
      REG_CTRL:        return second ? 32'h0000_0001 : 32'h0000_0002;
      REG_ASSIGN:      return (second ? 32'h0000_5555 : 32'h0000_aaaa) & reg_mask(REG_ASSIGN);
      REG_BANK_ACTIVE: return second ? 32'h0000_0015 : 32'h0000_002a;
      REG_DPCH:        return second ? 32'h0000_6a00 : 32'h0000_9507;
      REG_DESKEW:      return second ? 32'h0000_05ff : 32'h0000_0a00;
      REG_SLOTFMT:     return second ? 32'h0007_0155 : 32'h0008_02aa;
      REG_SCALE:       return second ? 32'h0002_050a : 32'h0005_0a05;
      REG_SIR_THRESH:  return second ? 32'h0000_005a : 32'h0000_00a5;
      REG_RLS_MAP:     return second ? 32'h0001_5555 : 32'h0002_aaaa;
      default:         return second ? 32'h0000_0052 : 32'h0000_0025;
    endcase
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

      // A longer low phase only ever adds slack, so a timed write may stretch one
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

  // Registers whose mid-run writes take effect by a rule of the interface specification
  function automatic bit timed_register(input logic [11:0] address);
    return address == REG_SIR_THRESH || address == REG_SCALE || address == REG_SLOTFMT || address == REG_RLS_MAP;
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
    last_index = 0;
    for (int n = 0; n < num_events; n++) begin
      int kind;
      kind = int'(event_words[n][63:60]);
      if (int'(event_words[n][95:64]) < last_index) fail($sformatf("events.hex line %0d: sample index goes back", n + 1));
      last_index = int'(event_words[n][95:64]);
      if (kind < 1 || kind > 9) fail($sformatf("events.hex line %0d: unknown kind %0d", n + 1, kind));
      if (kind == 9 && last_index == 0) fail($sformatf("events.hex line %0d: timed write at sample 0", n + 1));
      if (kind == 9 && !timed_register(event_words[n][59:48]))
        fail($sformatf("events.hex line %0d: timed write to 0x%03h, which has no mid-run rule", n + 1, event_words[n][59:48]));
      if ((kind <= 4 || kind == 7 || kind == 9) && event_words[n][49:48] != 2'b00)
        fail($sformatf("events.hex line %0d: address not word aligned", n + 1));
      if (kind != 6) events_to_issue = n + 1;
      if (kind == 6 && end_index < 0) end_index = last_index;
      if (kind == 5) case_has_holds = 1'b1;
      if (kind == 1 && event_words[n][95:64] == 0 && event_words[n][59:48] == REG_DPCH)
        case_sf_log = int'(event_words[n][18:16]);
    end
    if (end_index < 0) end_index = (num_samples > last_index ? num_samples : last_index) + 256;
    $display("case %s: %0d samples, %0d events, %0d soft bits, %0d TPC commands, end at sample %0d",
             test_name, num_samples, num_events, num_soft_bits, num_commands, end_index);
  endtask

  function automatic int event_index(input int n);
    return int'(event_words[n][95:64]);
  endfunction

  function automatic int event_kind(input int n);
    return int'(event_words[n][63:60]);
  endfunction

  function automatic bit event_on_bus(input int n);
    int kind;
    kind = event_kind(n);
    return kind <= 4 || kind == 7;
  endfunction

  // ---------------------------------------------------------------------------
  // Core domain: monitors and drivers
  // ---------------------------------------------------------------------------

  task automatic accept_soft_bit(input logic [7:0] value);
    int          pair;
    logic [15:0] expected;
    if (soft_seen % 2 == 0) begin
      soft_first = value;
      soft_seen++;
      return;
    end
    pair = soft_seen / 2;
    soft_seen++;
    if (pair < MAX_SOFT_BITS / 2) pair_cycle[pair] = core_cycle - 1;
    if (pair < MAX_SOFT_BITS / 2) pair_time[pair] = $realtime;
    if (!compare_outputs) return;
    if (soft_seen > num_soft_bits) begin
      fail($sformatf("soft-bit pair %0d (%02h %02h) beyond the %0d expected soft bits",
                     pair, soft_first, value, num_soft_bits));
      return;
    end
    expected = {soft_words[2 * pair][7:0], soft_words[2 * pair + 1][7:0]};
    if ({soft_first, value} == expected) return;
    fail($sformatf("soft-bit pair %0d (soft bits %0d, %0d): got I %02h Q %02h, expected I %02h Q %02h",
                   pair, 2 * pair, 2 * pair + 1, soft_first, value, expected[15:8], expected[7:0]));
  endtask

  task automatic accept_command(input bit down);
    logic [31:0] word;
    int          sample;
    int          latency;
    int          bound;
    if (!compare_outputs || replay) return;
    if (commands_seen >= num_commands) begin
      fail($sformatf("TPC command %0d (%s) beyond the %0d expected", commands_seen, command_name(down), num_commands));
      commands_seen++;
      return;
    end
    word    = command_words[commands_seen][31:0];
    sample  = int'(word[19:0]);
    latency = (core_cycle - 1) - (play_start + SAMPLE_CYCLES * sample);
    bound   = TPC_BOUND + 3 * (num_fingers - 1);
    if (down != (word[31:28] == 4'h1))
      fail($sformatf("TPC command %0d: got %s, expected %s", commands_seen, command_name(down),
                     command_name(word[31:28] == 4'h1)));
    if (word[27:24] == TPC_ALONE && latency > TPC_BOUND)
      fail($sformatf("TPC command %0d: latency %0d cycles from sample %0d, bound %0d without contention",
                     commands_seen, latency, sample, TPC_BOUND));
    if (word[27:24] == TPC_BANK_FREE && latency > TPC_BOUND + int'(word[23:20]))
      fail($sformatf("TPC command %0d: latency %0d cycles from sample %0d, bound %0d on inactive banks",
                     commands_seen, latency, sample, TPC_BOUND + int'(word[23:20])));
    if (latency < 1 || latency > bound)
      fail($sformatf("TPC command %0d: latency %0d cycles from sample %0d, outside 1 to %0d",
                     commands_seen, latency, sample, bound));
    commands_seen++;
  endtask

  task automatic dispatch_events(input int sample);
    while (next_event < num_events && event_index(next_event) <= sample) begin
      int n;
      n = next_event;
      next_event++;
      if (event_preissued[n]) continue;
      case (event_kind(n))
        5: begin
          hold_end = core_cycle + SAMPLE_CYCLES * int'(event_words[n][15:0]);
          hold_count++;
        end
        8: begin
          reset_busy  = 1'b1;
          reset_event = n;
        end
        9: begin
          if (timed_pending) fail($sformatf("event %0d at sample %0d: timed write while another is pending", n + 1, sample));
          timed_event   = n;
          timed_cycle   = core_cycle + int'(event_words[n][15:0]);
          timed_pending = 1'b1;
        end
        6: begin
          if (soft_seen < num_soft_bits || commands_seen < commands_due) begin
            fail($sformatf("end at sample %0d: %0d of %0d soft bits and %0d of %0d TPC commands seen",
                           sample, soft_seen, num_soft_bits, commands_seen, commands_due));
            case_failed = 1'b1;
          end
        end
        default: begin
          queue_data[queue_tail % QUEUE_SIZE] = n;
          queue_tail++;
        end
      endcase
    end
  endtask

  always @(posedge core_clk) begin : core_tick
    logic [135:0] pt_next;
    logic [135:0] pt_expected;
    logic [23:0]  word;
    bit           drove;

    core_cycle++;

    // reset and output monitors
    if (!core_rst_n) begin
      core_up       = 0;
      stall_pending = 1'b0;
      tpc_previous  = 1'b0;
      if (monitor_core && (sb_valid !== 1'b0 || tpc_valid !== 1'b0 || tpc_down !== 1'b0))
        fail($sformatf("core reset: sb_valid %b tpc_valid %b tpc_down %b, expected low", sb_valid, tpc_valid, tpc_down));
      if (monitor_core && pt_out_data !== 136'h0)
        fail("core reset: pt_out_data not zero");
    end else begin
      if (core_up < 1000) core_up++;
      if (monitor_core && core_up > 3 && $isunknown({sb_valid, tpc_valid, tpc_down}))
        fail("unknown value on sb_valid, tpc_valid or tpc_down");
      if (monitor_core && core_up > 3 && sb_valid && $isunknown(sb_data))
        fail("unknown value on sb_data with sb_valid");

      // soft bits
      if (stall_pending && (!sb_valid || sb_data != stall_data))
        fail($sformatf("soft bit changed under backpressure: %02h then valid %b data %02h", stall_data, sb_valid, sb_data));
      stall_pending = sb_valid && !sb_ready;
      stall_data    = sb_data;
      if (sb_valid && sb_ready) accept_soft_bit(sb_data);

      // TPC
      if (tpc_valid && tpc_previous) fail("tpc_valid high in two consecutive cycles");
      tpc_previous = tpc_valid;
      if (tpc_valid) accept_command(tpc_down);

      // pass-through, zero until the core leaves reset, then exact
      if (monitor_core) begin
        pt_expected = core_up < CORE_RELEASE + 3 ? 136'h0 : pt_history[(core_cycle - 3) & 3];
        if (pt_out_data !== pt_expected)
          fail($sformatf("pass-through: pt_out_data %034h, expected %034h from two cycles earlier",
                         pt_out_data, pt_expected));
      end
    end

    // pass-through traffic
    pt_next = pt_in_data;
    if (quiet) pt_next = PT_QUIET;
    else
      for (int group = 0; group < 8; group++)
        if (random_word() % 2 == 1) pt_next[17 * group +: 17] = 17'(random_word());
    pt_in_data <= pt_next;
    pt_history[core_cycle & 3] = pt_next;

    // samples and events
    drove = 1'b0;
    if (play_active && core_cycle >= play_start && (core_cycle - play_start) % SAMPLE_CYCLES == 0) begin
      current_sample = (core_cycle - play_start) / SAMPLE_CYCLES;
      if (dispatch_enable) dispatch_events(current_sample);
      if (free_run && num_samples > 0) begin
        word  = sample_words[current_sample % num_samples];
        drove = 1'b1;
      end else if (current_sample < num_samples) begin
        word  = sample_words[current_sample];
        drove = 1'b1;
      end
      if (drove) begin
        rx_valid <= 1'b1;
        rx_frame <= word[16];
        rx_i     <= word[15:8];
        rx_q     <= word[7:0];
      end
    end
    if (!drove) begin
      rx_valid <= 1'b0;
      if (!quiet) begin
        rx_frame <= random_word() % 2 == 1;
        rx_i     <= 8'(random_word());
        rx_q     <= 8'(random_word());
      end
    end

    // soft-bit backpressure
    if (core_cycle < hold_end) sb_ready <= 1'b0;
    else if (jitter)           sb_ready <= (random_word() & 3) != 0;
    else                       sb_ready <= 1'b1;

    // end of the case
    if (play_active && dispatch_enable && compare_outputs && !case_done) begin
      if (soft_seen >= num_soft_bits && commands_seen >= commands_due && next_event >= events_to_issue
          && queue_head == queue_tail && !event_busy && !reset_busy && !timed_pending)
        case_done = 1'b1;
      else if (current_sample > end_index) begin
        fail($sformatf("no end by sample %0d: %0d of %0d soft bits and %0d of %0d TPC commands seen",
                       end_index, soft_seen, num_soft_bits, commands_seen, commands_due));
        case_failed = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric domain: monitor
  // ---------------------------------------------------------------------------

  always @(negedge hresetn) begin : master_reset
    hreset_hit         = 1'b1;
    hreset_fall        = $realtime;
    ahb_hsel           <= 1'b0;
    ahb_htrans         <= 2'b00;
    data_phase_dut     <= 1'b0;
    data_phase_foreign <= 1'b0;
  end

  always @(posedge hclk) begin : fabric_monitor
    if (!hresetn) begin
      hclk_up    = 1'b0;
      idle_check = 1'b0;
      if (monitor_core && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hresetn low for %0.1f ns: hreadyout %b hresp %b, expected 1 and 0",
                       $realtime - hreset_fall, ahb_hreadyout, ahb_hresp));
    end else begin
      if (hclk_up && $isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown value on hreadyout or hresp");
      if (idle_check && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("IDLE transfer: hreadyout %b hresp %b, expected a zero-wait OKAY", ahb_hreadyout, ahb_hresp));
      idle_check = ahb_hsel && ahb_htrans == 2'b00 && ahb_hready;
      hclk_up    = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  function automatic real hclk_phase();
    real since;
    since = $realtime - HCLK_START;
    return since - HCLK_PERIOD * $floor(since / HCLK_PERIOD);
  endfunction

  task automatic bus_acquire();
    while (bus_locked) @(posedge hclk);
    bus_locked = 1'b1;
  endtask

  task automatic bus_release();
    bus_locked = 1'b0;
  endtask

  task automatic drive_address(input int slot);
    if (slot < 0) begin
      ahb_hsel   <= quiet ? 1'b0 : 1'(random_word() & 1);
      ahb_htrans <= 2'b00;
      return;
    end
    ahb_hsel   <= !xfer_foreign[slot];
    ahb_htrans <= 2'b10;
    ahb_haddr  <= xfer_addr[slot];
    ahb_hwrite <= xfer_write[slot];
    ahb_hsize  <= xfer_size[slot];
    xfer_begin[slot] = $realtime;
  endtask

  task automatic set_transfer(input int slot, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [2:0] size);
    xfer_write[slot]   = write;
    xfer_foreign[slot] = 1'b0;
    xfer_addr[slot]    = address;
    xfer_wdata[slot]   = data;
    xfer_size[slot]    = size;
    xfer_rdata[slot]   = 32'h0;
    xfer_event[slot]   = -1;
  endtask

  task automatic set_foreign(input int slot);
    set_transfer(slot, 1'(random_word() & 1), 12'(random_word()) & 12'hffc, random_word(), 3'd2);
    xfer_foreign[slot] = 1'b1;
  endtask

  // Runs transfers first .. first+count-1 as a pipeline: each address phase
  // is on the bus during the data phase of the one before.
  task automatic bus_run(input int first, input int count, input bit now);
    int          address_slot;
    int          data_slot;
    int          next_slot;
    int          last;
    int          wait_cycles;
    bit          error_first;
    bit          late_start;
    bit          ready;
    bit          readyout;
    bit          response;
    logic [31:0] read_data;

    last = first + count;
    for (int slot = first; slot < last; slot++) xfer_resp[slot] = RESP_NONE;
    data_slot   = -1;
    wait_cycles = 0;
    error_first = 1'b0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end else if (hclk_phase() < 0.01 || hclk_phase() > HCLK_PERIOD - 0.01) #(DRIVE_DELAY);
    hreset_hit = 1'b0;
    if (!now && !hresetn) begin
      for (int slot = first; slot < last; slot++) xfer_resp[slot] = RESP_CUT;
      return;
    end
    drive_address(first);
    address_slot = first;
    next_slot    = first + 1;
    -> address_phase;

    // a start after the falling edge has the bus to itself at the next edge
    late_start = now && hclk_phase() > HCLK_PERIOD / 2.0;

    while (address_slot >= 0 || data_slot >= 0) begin
      if (!late_start) @(negedge hclk);
      late_start = 1'b0;
      ready     = ahb_hready || data_slot < 0;
      readyout  = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (hreset_hit) begin
        for (int slot = first; slot < last; slot++)
          if (xfer_resp[slot] == RESP_NONE) xfer_resp[slot] = RESP_CUT;
        return;
      end

      // data phase
      if (data_slot >= 0 && xfer_foreign[data_slot]) begin
        if (ready) begin
          xfer_resp[data_slot] = RESP_OKAY;
          data_slot = -1;
        end else foreign_ready <= 1'(random_word() & 1);
      end else if (data_slot >= 0) begin
        wait_cycles++;
        case ({readyout, response})
          2'b00: if (error_first) fail($sformatf("AHB 0x%03h: ERROR cycle not followed by hreadyout", xfer_addr[data_slot]));
          2'b01: if (error_first) fail($sformatf("AHB 0x%03h: hresp high with hreadyout low for two cycles", xfer_addr[data_slot]));
                 else error_first = 1'b1;
          2'b11: if (!error_first) fail($sformatf("AHB 0x%03h: one-cycle ERROR response", xfer_addr[data_slot]));
          default: if (error_first) fail($sformatf("AHB 0x%03h: ERROR first cycle ended with OKAY", xfer_addr[data_slot]));
        endcase
        if (readyout) begin
          xfer_resp[data_slot]  = response ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[data_slot] = read_data;
          xfer_end[data_slot]   = $realtime;
          if (!xfer_write[data_slot] && !response && $isunknown(read_data))
            fail($sformatf("AHB read 0x%03h: unknown bits in hrdata", xfer_addr[data_slot]));
          data_slot = -1;
        end else if (wait_cycles > AHB_TIMEOUT) begin
          fail($sformatf("AHB %s 0x%03h: no response in %0d hclk cycles",
                         access_name(xfer_write[data_slot]), xfer_addr[data_slot], AHB_TIMEOUT));
          for (int slot = first; slot < last; slot++)
            if (xfer_resp[slot] == RESP_NONE) xfer_resp[slot] = RESP_HUNG;
          finish_run();
          return;
        end
      end

      // address phase moves on
      if (ready && address_slot >= 0) begin
        data_slot          = address_slot;
        wait_cycles        = 0;
        error_first        = 1'b0;
        data_phase_dut     <= !xfer_foreign[data_slot];
        data_phase_foreign <= xfer_foreign[data_slot];
        foreign_ready      <= 1'(random_word() & 1);
        if (xfer_write[data_slot]) ahb_hwdata <= xfer_wdata[data_slot];
        else if (!quiet)           ahb_hwdata <= random_word();
        if (next_slot < last) begin
          drive_address(next_slot);
          address_slot = next_slot;
          next_slot++;
        end else begin
          drive_address(-1);
          address_slot = -1;
        end
      end else if (data_slot < 0) begin
        data_phase_dut     <= 1'b0;
        data_phase_foreign <= 1'b0;
      end
    end
  endtask

  // one transfer from the main sequence; the bus must be held
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit now, output int response, output logic [31:0] read_data);
    set_transfer(MAIN_SLOT, write, address, data, 3'd2);
    bus_run(MAIN_SLOT, 1, now);
    response  = xfer_resp[MAIN_SLOT];
    read_data = xfer_rdata[MAIN_SLOT];
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int          response;
    logic [31:0] read_data;
    access(1'b1, address, data, 1'b0, response, read_data);
    if (response != RESP_OKAY)
      fail($sformatf("write 0x%03h data 0x%08h: %s, expected OKAY", address, data, response_name(response)));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] read_data);
    int response;
    access(1'b0, address, 32'h0, 1'b0, response, read_data);
    if (response != RESP_OKAY)
      fail($sformatf("read 0x%03h: %s, expected OKAY", address, response_name(response)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] read_data;
    read_okay(address, read_data);
    if ((read_data & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, read_data, expected, mask));
  endtask

  // the core domain may take a few cycles to take accesses after a reset
  task automatic wait_core_ready();
    int          response;
    logic [31:0] read_data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      access(1'b0, REG_ID, 32'h0, 1'b0, response, read_data);
      if (response == RESP_OKAY) return;
    end
    fail("configuration port never answered OKAY after reset");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Event player
  // ---------------------------------------------------------------------------

  task automatic check_event(input int slot);
    int          n;
    int          kind;
    int          sample;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          response;
    logic [31:0] read_data;
    string       prefix;

    n         = xfer_event[slot];
    kind      = event_kind(n);
    sample    = event_index(n);
    address   = event_words[n][59:48];
    data      = event_words[n][47:16];
    response  = xfer_resp[slot];
    read_data = xfer_rdata[slot];
    prefix    = $sformatf("event %0d at sample %0d, %s 0x%03h", n + 1, sample, access_name(xfer_write[slot]), address);

    if (kind == 1 && address == REG_STATUS) begin
      if (data[1] && hold_count > 0) overflow_cleared = 1'b1;
      if (data[0]) late_cleared = 1'b1;
      if (replay) carried_status &= ~data[1:0];
    end

    case (kind)
      1, 9: if (response != RESP_OKAY)
           fail($sformatf("%s data 0x%08h: %s, expected OKAY", prefix, data, response_name(response)));
      2, 4: if (response != RESP_ERROR)
           fail($sformatf("%s: %s, expected ERROR", prefix, response_name(response)));
      default: begin
        mask = kind == 7 ? {16'hffff, event_words[n][15:0]} : 32'hffff_ffff;

        // A replay adds to the counters and sticky flags of the first play,
        // and the cell levels carry on from it.
        if (replay) begin
          if (address == REG_DROP_COUNT) data = saturated_sum(data, carried_drops);
          if (address == REG_SB_LOST)    data = saturated_sum(data, carried_lost);
          if (address == REG_STATUS)     data[1:0] |= carried_status;
          if (address >= REG_SIR_S && address < REG_FINGER) mask = 32'h0;
        end

        if (response != RESP_OKAY)
          fail($sformatf("%s: %s, expected OKAY", prefix, response_name(response)));
        else if ((read_data & mask) != (data & mask))
          fail($sformatf("%s: got 0x%08h, expected 0x%08h under mask 0x%08h", prefix, read_data, data, mask));
      end
    endcase
  endtask

  function automatic logic [31:0] saturated_sum(input logic [31:0] count, input logic [15:0] carried);
    if (count + 32'(carried) > 32'h0000_ffff) return 32'h0000_ffff;
    return count + 32'(carried);
  endfunction

  // runs events by file index from the queue or the preamble, pipelined
  task automatic run_events(input int base, input int list [8], input int count, input bit foreign);
    int slot;
    slot = base;
    if (foreign) begin
      set_foreign(slot);
      slot++;
    end
    for (int k = 0; k < count; k++) begin
      int n;
      n = list[k];
      set_transfer(slot, event_kind(n) <= 2, event_words[n][59:48], event_words[n][47:16], 3'd2);
      xfer_event[slot] = n;
      slot++;
    end
    bus_run(base, slot - base, 1'b0);
    for (int s = base; s < slot; s++)
      if (!xfer_foreign[s]) check_event(s);
  endtask

  initial begin : event_thread
    int list [8];
    int count;
    forever begin
      wait (queue_tail != queue_head);
      event_busy = 1'b1;
      bus_acquire();
      count = 0;
      while (queue_tail != queue_head && count < 8) begin
        list[count] = queue_data[queue_head % QUEUE_SIZE];
        queue_head++;
        count++;
      end
      run_events(EVENT_SLOT, list, count, !quiet && (random_word() % 4 == 0));
      bus_release();
      event_busy = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Timed writes
  // ---------------------------------------------------------------------------

  // The request opens at the hclk edge after the one that takes the address,
  // and the write takes effect at the third core_clk edge after it. One hclk
  // low phase is stretched so that the request edge falls half a core_clk
  // period before the edge two cycles before the target, well clear of any
  // edge the synchronizer could miss.
  task automatic timed_write(input int n, input int target);
    real period;
    real landing;
    real request;
    real start;
    real stretch;
    string prefix;

    prefix = $sformatf("event %0d at sample %0d, timed write 0x%03h", n + 1, event_index(n), event_words[n][59:48]);
    bus_acquire();
    period  = core_rise - core_rise_before;
    landing = core_rise + real'(target - core_cycle) * period;
    request = landing - 2.5 * period;

    // the address goes out after the hclk edge two cycles before the request
    while (hclk_rise + 4.0 * HCLK_PERIOD <= request) @(posedge hclk);
    start   = hclk_rise + HCLK_PERIOD;
    stretch = request - start - 2.0 * HCLK_PERIOD;
    if (stretch < 0.0) begin
      fail($sformatf("%s: bus free too late for core cycle %0d", prefix, target - play_start));
      bus_release();
      return;
    end
    hclk_stretch_from = start + HCLK_PERIOD / 4.0;
    hclk_stretch      = stretch;

    set_transfer(TIMED_SLOT, 1'b1, event_words[n][59:48], event_words[n][47:16], 3'd2);
    xfer_event[TIMED_SLOT] = n;
    bus_run(TIMED_SLOT, 1, 1'b0);
    if (xfer_begin[TIMED_SLOT] - DRIVE_DELAY - start > 0.01 || start - xfer_begin[TIMED_SLOT] + DRIVE_DELAY > 0.01)
      fail($sformatf("%s: address phase at %0.3f ns, planned after %0.3f ns", prefix, xfer_begin[TIMED_SLOT], start));
    if (hclk_stretch != 0.0 || core_rise - core_rise_before - period > 0.01 || period - core_rise + core_rise_before > 0.01)
      fail($sformatf("%s: clocks moved while it was placed", prefix));
    check_event(TIMED_SLOT);
    bus_release();
  endtask

  initial begin : timed_thread
    forever begin
      wait (timed_pending);
      timed_write(timed_event, timed_cycle);
      timed_pending = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Case player
  // ---------------------------------------------------------------------------

  task automatic clear_monitors();
    soft_seen        = 0;
    commands_seen    = 0;
    hold_count       = 0;
    hold_end         = 0;
    overflow_cleared = 1'b0;
    late_cleared     = 1'b0;
    commands_due     = replay ? 0 : num_commands;
    next_event       = 0;
    case_done        = 1'b0;
    case_failed      = 1'b0;
    for (int n = 0; n < MAX_EVENTS; n++) event_preissued[n] = 1'b0;
  endtask

  // Index-0 bus events run before the samples start; the samples then wait
  // for the bank sweep so that no contribution meets a bank being cleared.
  task automatic start_case();
    int          list [8];
    int          count;
    int          n;
    logic [31:0] status;

    clear_monitors();
    compare_outputs = 1'b1;
    bus_acquire();
    n = 0;
    while (n < num_events && event_index(n) == 0) begin
      count = 0;
      while (n < num_events && event_index(n) == 0 && event_on_bus(n) && count < 8) begin
        list[count] = n;
        event_preissued[n] = 1'b1;
        count++;
        n++;
      end
      if (count > 0) run_events(MAIN_SLOT, list, count, 1'b0);
      else n++;
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_okay(REG_STATUS, status);
      if (!status[2]) break;
      if (attempt == 199) fail("STATUS.sweep_busy still set 200 reads after configuration");
    end
    bus_release();

    @(posedge core_clk);
    play_start      = core_cycle + 2;
    free_run        = 1'b0;
    dispatch_enable = 1'b1;
    play_active     = 1'b1;
  endtask

  task automatic stop_play();
    play_active     = 1'b0;
    dispatch_enable = 1'b0;
    free_run        = 1'b0;
  endtask

  task automatic run_case();
    start_case();
    wait (case_done || case_failed);
    stop_play();
    if (case_failed) finish_run();
    $display("case %s complete at %0.0f ns: %0d soft bits, %0d TPC commands",
             test_name, $realtime, soft_seen, commands_seen);
  endtask

  // status counters agree with what the monitors saw
  task automatic end_checks();
    logic [31:0] lost;
    logic [31:0] drops;
    logic [31:0] status;
    bus_acquire();
    read_okay(REG_SB_LOST, lost);
    read_okay(REG_DROP_COUNT, drops);
    read_okay(REG_STATUS, status);
    bus_release();

    // a replay is judged on what it adds
    if (replay) begin
      lost  -= 32'(carried_lost);
      drops -= 32'(carried_drops);
    end
    if (hold_count == 0 && lost != 0) fail($sformatf("SB_LOST is %0d without backpressure", lost));
    if (!carried_status[1]) begin
      if (status[1] && lost == 0) fail("STATUS.sb_overflow set with SB_LOST zero");
      if (!status[1] && lost != 0 && !overflow_cleared) fail($sformatf("SB_LOST is %0d with STATUS.sb_overflow clear", lost));
    end
    if (!carried_status[0]) begin
      if (status[0] && drops == 0) fail("STATUS.late set with DROP_COUNT zero");
      if (!status[0] && drops != 0 && !late_cleared) fail($sformatf("DROP_COUNT is %0d with STATUS.late clear", drops));
    end
  endtask

  task automatic report_symbol_cycles();
    int  pairs;
    int  first;
    int  last;
    real mean;
    pairs = soft_seen / 2;
    first = pairs / 4;
    last  = pairs - 1;
    if (last - first < 8) begin
      fail($sformatf("only %0d soft-bit pairs, too few for a sustained window", pairs));
      return;
    end
    mean = real'(pair_cycle[last] - pair_cycle[first]) / real'(last - first);
    $display("sustained window: pairs %0d to %0d, cycles %0d to %0d, mean %0.3f",
             first, last, pair_cycle[first], pair_cycle[last], mean);
    $display("FIGURE symbol_cycles %0d", $rtoi(mean + 0.5));
    if (case_sf_log >= 0 && !case_has_holds && mean != real'(128 << case_sf_log))
      fail($sformatf("mean of %0.3f cycles per symbol, expected %0d at SF%0d", mean, 128 << case_sf_log, 4 << case_sf_log));
  endtask

  // Power is taken over the sustained window, from pair P/4 to the last pair.
  task automatic report_power_window();
    int pairs;
    pairs = soft_seen / 2;
    if (pairs < 8 || pairs > MAX_SOFT_BITS / 2) begin
      fail($sformatf("%0d soft-bit pairs, no power window", pairs));
      return;
    end
    $display("FIGURE power_start_ns %0.3f", pair_time[pairs / 4]);
    $display("FIGURE power_end_ns %0.3f", pair_time[pairs - 1]);
  endtask

  // ---------------------------------------------------------------------------
  // Restart
  // ---------------------------------------------------------------------------

  // CTRL.run is cleared and set again, and the case is played once more. The
  // soft bits must come out exactly as before. The TPC commands are not
  // compared, because the slot of the last round and the cell levels remain.
  task automatic restart_case();
    logic [31:0] status;
    logic [31:0] read_data;

    // stop with samples still flowing
    compare_outputs = 1'b0;
    free_run        = 1'b1;
    play_active     = 1'b1;
    bus_acquire();
    write_okay(REG_CTRL, 32'h0);
    write_okay(REG_ASSIGN, 32'h0);
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_okay(REG_STATUS, status);
      if (!status[2]) break;
      if (attempt == 199) fail("STATUS.sweep_busy still set 200 reads after CTRL.run was cleared");
    end
    read_okay(REG_DROP_COUNT, read_data);
    carried_drops = read_data[15:0];
    read_okay(REG_SB_LOST, read_data);
    carried_lost = read_data[15:0];
    read_okay(REG_STATUS, status);
    carried_status = status[1:0];
    bus_release();

    // the stream drains before the monitors restart
    repeat (SAMPLE_CYCLES * 8) @(posedge core_clk);
    while (sb_valid) @(posedge core_clk);
    stop_play();
    $display("CTRL.run cleared and set again at %0.0f ns, DROP_COUNT %0d, SB_LOST %0d",
             $realtime, carried_drops, carried_lost);

    replay = 1'b1;
    run_case();
    end_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  // core_rst_n falls the given number of cycles after a sample strobe and
  // rises 64 ns later, so the core is out of reset before the next sample. The
  // outputs before it must be complete, and the FIFO contents are lost. A write
  // is issued in the first hclk cycle after the release.
  task automatic core_reset_in_case(input int n);
    int          pairs;
    int          commands;
    int          response;
    logic [31:0] read_data;
    logic [31:0] sentinel;
    real         fall;

    pairs    = int'(event_words[n][31:16]);
    commands = int'(event_words[n][47:32]);
    bus_acquire();
    repeat (int'(event_words[n][15:0])) @(posedge core_clk);
    #(DRIVE_DELAY);
    if (soft_seen != 2 * pairs || commands_seen != commands)
      fail($sformatf("core reset at sample %0d: %0d soft bits and %0d TPC commands seen, expected %0d and %0d",
                     current_sample, soft_seen, commands_seen, 2 * pairs, commands));

    fall = $realtime;
    core_rst_n <= 1'b0;
    #(RESET_LENGTH);
    core_rst_n <= 1'b1;
    if ((core_cycle - play_start) % SAMPLE_CYCLES > SAMPLE_CYCLES - 4)
      fail("core reset released too close to the next sample");

    sentinel = 32'h0000_0345;
    access(1'b1, REG_DESKEW, sentinel, 1'b1, response, read_data);
    wait_core_ready();
    case (response)
      RESP_OKAY:  read_expect(REG_DESKEW, sentinel, 32'hffff_ffff, "write in the first cycle after core reset, OKAY");
      RESP_ERROR: read_expect(REG_DESKEW, DESKEW_RESET, 32'hffff_ffff, "write in the first cycle after core reset, ERROR");
      default:    fail($sformatf("write in the first cycle after core reset: %s", response_name(response)));
    endcase
    $display("core reset at %0.0f ns for %0.1f ns after %0d soft bits; first write after it %s",
             fall, RESET_LENGTH, soft_seen, response_name(response));
    bus_release();
  endtask

  initial begin : core_reset_thread
    forever begin
      wait (reset_event >= 0);
      core_reset_in_case(reset_event);
      reset_event = -1;
      reset_busy  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic assert_reset(input int which);
    if (which != RESET_CORE) hresetn    <= 1'b0;
    if (which != RESET_HCLK) core_rst_n <= 1'b0;
  endtask

  // hresetn is released just after an hclk edge, as AHB-Lite requires
  task automatic release_reset(input int which);
    if (which == RESET_CORE) begin
      core_rst_n <= 1'b1;
      return;
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn <= 1'b1;
    if (which == RESET_BOTH) core_rst_n <= 1'b1;
  endtask

  // Both resets start high and fall at 1 ns, so that asynchronous resets see an
  // edge in every register, gated or not, as they would in silicon.
  task automatic power_on_reset();
    #1;
    core_rst_n <= 1'b0;
    hresetn    <= 1'b0;
    #9;
    monitor_core = 1'b1;
    #(2.0 * RESET_LENGTH);
    core_rst_n <= 1'b1;
    release_reset(RESET_HCLK);
  endtask

  // Runs one transfer and asserts a reset a given time after its address
  // phase is driven; returns when the reset is released.
  task automatic cut_transfer(input int which, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input real offset, output int response,
                              output logic [31:0] read_data);
    set_transfer(MAIN_SLOT, write, address, data, 3'd2);
    fork
      bus_run(MAIN_SLOT, 1, 1'b0);
      begin
        @(address_phase);
        #(offset);
        assert_reset(which);
        if (which == RESET_CORE) #(RESET_LENGTH);
        else #(HRESET_HOLD);
        release_reset(which);
      end
    join
    response  = xfer_resp[MAIN_SLOT];
    read_data = xfer_rdata[MAIN_SLOT];
  endtask

  task automatic measure_handshake();
    int          response;
    logic [31:0] read_data;
    logic [31:0] scale;
    real         duration;
    read_okay(REG_SCALE, scale);
    duration = xfer_end[MAIN_SLOT] - xfer_begin[MAIN_SLOT];
    access(1'b1, REG_SCALE, scale, 1'b0, response, read_data);
    if (xfer_end[MAIN_SLOT] - xfer_begin[MAIN_SLOT] > duration) duration = xfer_end[MAIN_SLOT] - xfer_begin[MAIN_SLOT];
    handshake_ns = duration;
    $display("AHB handshake takes %0.1f ns", handshake_ns);
  endtask

  // no bus event of the case falls in the next 40 samples
  function automatic bit case_gap();
    if (queue_head != queue_tail || event_busy) return 1'b0;
    for (int n = next_event; n < num_events; n++) begin
      if (event_index(n) > current_sample + 40) return 1'b1;
      if (event_on_bus(n)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // hresetn alone, while the case runs and is checked: reads and writes of an
  // unchanged value are cut in every hclk cycle, and the stream must carry on.
  // Then writes of a new value are cut in every cycle, to a pattern entry that
  // compressed mode, which is off, never reads.
  task automatic hreset_during_case();
    logic [31:0] scale;
    logic [31:0] deskew;
    logic [31:0] read_data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [11:0] entry;
    int          response;
    int          steps;
    int          landed;

    wait (soft_seen >= 4 || current_sample >= num_samples / 2);
    while (!case_gap()) @(posedge core_clk);
    bus_acquire();
    measure_handshake();
    bus_release();
    steps = int'((2.0 * handshake_ns + 2.0 * HCLK_PERIOD) / HCLK_PERIOD) + 1;

    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < steps; step++) begin
        while (!case_gap()) @(posedge core_clk);
        bus_acquire();
        read_okay(REG_SCALE, scale);
        read_okay(REG_DESKEW, deskew);
        cut_transfer(RESET_HCLK, pass == 1, REG_SCALE, scale, HRESET_OFFSET + HCLK_PERIOD * step, response, read_data);
        if (response == RESP_OKAY && pass == 0 && read_data != scale)
          fail($sformatf("read of SCALE cut by hresetn at step %0d returned 0x%08h, holds 0x%08h", step, read_data, scale));
        access(1'b0, REG_DESKEW, 32'h0, 1'b1, response, read_data);
        if (response != RESP_OKAY || read_data != deskew)
          fail($sformatf("first access after hresetn (%s cut at step %0d): %s data 0x%08h, expected OKAY 0x%08h",
                         access_name(pass == 1), step, response_name(response), read_data, deskew));
        read_expect(REG_SCALE, scale, 32'hffff_ffff, "SCALE after a cut access");
        bus_release();
      end
    end

    entry  = REG_CM_PATTERN + 12'h01c;
    landed = 0;
    bus_acquire();
    read_okay(entry, previous);
    bus_release();
    for (int step = 0; step < steps; step++) begin
      while (!case_gap()) @(posedge core_clk);
      bus_acquire();
      read_okay(REG_DESKEW, deskew);
      value = previous ^ 32'h0001_7fff;
      cut_transfer(RESET_HCLK, 1'b1, entry, value, HRESET_OFFSET + HCLK_PERIOD * step, response, read_data);
      access(1'b0, REG_DESKEW, 32'h0, 1'b1, response, read_data);
      if (response != RESP_OKAY || read_data != deskew)
        fail($sformatf("first access after hresetn (new value cut at step %0d): %s data 0x%08h, expected OKAY 0x%08h",
                       step, response_name(response), read_data, deskew));
      read_okay(entry, read_data);
      if (read_data != previous && read_data != value)
        fail($sformatf("CM_PATTERN 7 after a write cut by hresetn at step %0d: 0x%08h, expected 0x%08h or 0x%08h",
                       step, read_data, previous, value));
      if (read_data == value) landed++;
      previous = read_data;
      bus_release();
    end
    $display("hresetn cut %0d writes of a new value, %0d took effect", steps, landed);
  endtask

  // hresetn alone cuts writes of changing values in every hclk cycle
  task automatic hreset_cuts_writes();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] sentinel;
    int          response;
    int          steps;

    sentinel = 32'h0000_0123;
    previous = 32'h0001_5555;
    write_okay(REG_DESKEW, sentinel);
    write_okay(REG_RLS_MAP, previous);
    steps = int'((2.0 * handshake_ns + 2.0 * HCLK_PERIOD) / HCLK_PERIOD) + 1;
    for (int step = 0; step < steps; step++) begin
      value = previous ^ 32'h0003_ffff;
      cut_transfer(RESET_HCLK, 1'b1, REG_RLS_MAP, value, HRESET_OFFSET + HCLK_PERIOD * step, response, read_data);
      access(1'b0, REG_DESKEW, 32'h0, 1'b1, response, read_data);
      if (response != RESP_OKAY || read_data != sentinel)
        fail($sformatf("first access after hresetn (write cut at step %0d): %s data 0x%08h, expected OKAY 0x%08h",
                       step, response_name(response), read_data, sentinel));
      read_okay(REG_RLS_MAP, read_data);
      if (read_data != previous && read_data != value)
        fail($sformatf("RLS_MAP after a write cut by hresetn at step %0d: 0x%08h, expected 0x%08h or 0x%08h",
                       step, read_data, previous, value));
      previous = read_data;
    end
  endtask

  // an access started inside a core reset is refused
  task automatic core_reset_alone();
    int          response;
    logic [31:0] read_data;
    logic [31:0] sentinel;

    write_okay(REG_RLS_MAP, 32'h0002_aaaa);
    @(posedge core_clk);
    #1;
    assert_reset(RESET_CORE);
    fork
      begin
        #(RESET_LENGTH);
        release_reset(RESET_CORE);
      end
      begin
        #(0.25 * RESET_LENGTH);
        access(1'b1, REG_RLS_MAP, 32'h0001_5555, 1'b0, response, read_data);
        if (response != RESP_ERROR)
          fail($sformatf("write during core reset: %s, expected ERROR", response_name(response)));
      end
    join
    sentinel = 32'h0000_0345;
    access(1'b1, REG_DESKEW, sentinel, 1'b1, response, read_data);
    wait_core_ready();
    if (response == RESP_OKAY) read_expect(REG_DESKEW, sentinel, 32'hffff_ffff, "write in the first cycle after core reset, OKAY");
    else read_expect(REG_DESKEW, DESKEW_RESET, 32'hffff_ffff, "write in the first cycle after core reset, ERROR");
    read_expect(REG_RLS_MAP, 32'h0, 32'hffff_ffff, "RLS_MAP written during core reset");
  endtask

  // core_rst_n alone, then both together, cut a write and a read in every cycle
  task automatic reset_sweep(input int which);
    logic [31:0] value;
    logic [31:0] sentinel;
    logic [31:0] read_data;
    logic [31:0] first_data;
    int          response;
    int          first_response;
    int          steps;
    real         offset;
    string       name;

    name  = "both resets";
    if (which == RESET_CORE) name = "core reset";
    steps = which == RESET_CORE ? int'((2.0 * handshake_ns + 2.0 * HCLK_PERIOD) / CORE_STEP) + 1
                                : int'((2.0 * handshake_ns + 2.0 * HCLK_PERIOD) / HCLK_PERIOD) + 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < steps; step++) begin
        offset   = which == RESET_CORE ? CORE_STEP * step : HRESET_OFFSET + HCLK_PERIOD * step;
        value    = (step % 2 == 0) ? 32'h0002_aaaa : 32'h0001_5555;
        sentinel = 32'h0000_0200 + 32'(step);
        write_okay(REG_DESKEW, sentinel);

        if (pass == 0) cut_transfer(which, 1'b1, REG_RLS_MAP, value, offset, response, read_data);
        else           cut_transfer(which, 1'b0, REG_DESKEW, 32'h0, offset, response, read_data);
        if (pass == 1 && response == RESP_OKAY && read_data != sentinel && read_data != DESKEW_RESET)
          fail($sformatf("read cut by %s at %0.1f ns: 0x%08h, expected 0x%08h or 0x%08h",
                         name, offset, read_data, sentinel, DESKEW_RESET));

        // first access after the release
        access(1'b0, REG_DESKEW, 32'h0, 1'b1, first_response, first_data);
        if (which == RESET_BOTH && first_response == RESP_CUT)
          fail($sformatf("first access after %s cut", name));
        if (first_response == RESP_OKAY && first_data != DESKEW_RESET)
          fail($sformatf("first access after %s at %0.1f ns read DESKEW 0x%08h, expected its reset value",
                         name, offset, first_data));
        wait_core_ready();

        read_expect(REG_DESKEW, DESKEW_RESET, 32'hffff_ffff, $sformatf("DESKEW after %s at %0.1f ns", name, offset));
        if (pass == 0) begin
          read_okay(REG_RLS_MAP, read_data);
          if (read_data != 32'h0 && !(which == RESET_CORE && response == RESP_OKAY && read_data == value))
            fail($sformatf("RLS_MAP after a write (%s) cut by %s at %0.1f ns: 0x%08h",
                           response_name(response), name, offset, read_data));
        end
      end
    end
  endtask

  task automatic check_reset_values();
    for (int address = 0; address < 12'h100 + 16 * num_fingers; address += 4) begin
      logic [31:0] mask;
      if (!reg_mapped(12'(address))) continue;
      mask = reg_mask(12'(address));
      if (address == REG_STATUS) mask = 32'h0000_0003;
      read_expect(12'(address), reg_reset(12'(address)), 32'hffff_ffff & (mask | ~reg_mask(12'(address))),
                  "reset value");
    end
  endtask

  task automatic run_resets();
    // checked case with hresetn cuts
    start_case();
    hreset_during_case();
    $display("hresetn cuts during the case done at %0.0f ns, %0d soft bits seen", $realtime, soft_seen);
    if (case_failed) finish_run();

    // unchecked traffic
    compare_outputs = 1'b0;
    dispatch_enable = 1'b0;
    free_run        = 1'b1;
    wait (queue_head == queue_tail && !event_busy);
    bus_acquire();
    hreset_cuts_writes();
    core_reset_alone();
    reset_sweep(RESET_CORE);
    reset_sweep(RESET_BOTH);
    bus_release();
    $display("reset sweeps done at %0.0f ns", $realtime);

    // configure and fill the banks, then reset both at once and replay
    clear_monitors();
    bus_acquire();
    for (int n = 0; n < num_events && event_index(n) == 0; n++)
      if (event_kind(n) == 1) write_okay(event_words[n][59:48], event_words[n][47:16]);
    bus_release();
    @(posedge core_clk);
    play_start = core_cycle + 2;
    free_run   = 1'b1;
    play_active = 1'b1;
    repeat (SAMPLE_CYCLES * 600) @(posedge core_clk);
    @(posedge hclk);
    #(HCLK_PERIOD - HCLK_LEAD);
    stop_play();
    assert_reset(RESET_BOTH);
    #(HRESET_HOLD);
    release_reset(RESET_BOTH);
    bus_acquire();
    wait_core_ready();
    check_reset_values();
    bus_release();
    run_case();
    end_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  task automatic register_checks();
    logic [31:0] snapshot [0:511];
    logic [31:0] read_data;
    logic [31:0] scale;
    int          response;
    int          last_finger;
    logic [11:0] unmapped [0:13];

    bus_acquire();

    // sizes other than a word
    read_okay(REG_SCALE, scale);
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      set_transfer(MAIN_SLOT, 1'b1, REG_SCALE, ~scale, 3'(size));
      bus_run(MAIN_SLOT, 1, 1'b0);
      if (xfer_resp[MAIN_SLOT] != RESP_ERROR)
        fail($sformatf("write with hsize %0d: %s, expected ERROR", size, response_name(xfer_resp[MAIN_SLOT])));
      set_transfer(MAIN_SLOT, 1'b0, REG_SCALE, 32'h0, 3'(size));
      bus_run(MAIN_SLOT, 1, 1'b0);
      if (xfer_resp[MAIN_SLOT] != RESP_ERROR)
        fail($sformatf("read with hsize %0d: %s, expected ERROR", size, response_name(xfer_resp[MAIN_SLOT])));
    end
    read_expect(REG_SCALE, scale, 32'hffff_ffff, "SCALE after writes of the wrong size");

    // unmapped writes leave every register alone
    for (int address = 0; address < 12'h200; address += 4)
      if (reg_mapped(12'(address))) read_okay(12'(address), snapshot[address / 4]);
    unmapped = '{12'h038, 12'h03c, 12'h060, 12'h07c, 12'h098, 12'h0bc, 12'h0c0,
                 12'h0fc, 12'h1fc, 12'h200, 12'h404, 12'h800, 12'hc10, 12'hffc};
    for (int k = 0; k < 14; k++) begin
      if (reg_mapped(unmapped[k])) continue;
      access(1'b1, unmapped[k], 32'hffff_ffff, 1'b0, response, read_data);
      if (response != RESP_ERROR)
        fail($sformatf("write to unmapped 0x%03h: %s, expected ERROR", unmapped[k], response_name(response)));
    end
    for (int address = 0; address < 12'h200; address += 4)
      if (reg_mapped(12'(address)))
        read_expect(12'(address), snapshot[address / 4], address == REG_STATUS ? 32'h3 : 32'hffff_ffff,
                    "register after writes to unmapped addresses");

    // address map and reserved bits
    for (int address = 0; address < 4096; address += (address < 1024 ? 4 : 64)) begin
      access(1'b0, 12'(address), 32'h0, 1'b0, response, read_data);
      if (reg_mapped(12'(address))) begin
        if (response != RESP_OKAY)
          fail($sformatf("read of mapped 0x%03h: %s, expected OKAY", address, response_name(response)));
        else if ((read_data & ~reg_mask(12'(address))) != 32'h0)
          fail($sformatf("read of 0x%03h: 0x%08h sets reserved bits", address, read_data));
      end else if (response != RESP_ERROR)
        fail($sformatf("read of unmapped 0x%03h: %s, expected ERROR", address, response_name(response)));
    end
    read_expect(REG_ID, reg_reset(REG_ID), 32'hffff_ffff, "ID");

    // every writable field, with the reserved bits written as ones
    write_okay(REG_CTRL, 32'h0);
    write_okay(REG_ASSIGN, 32'h0);
    for (int pass = 0; pass < 2; pass++)
      for (int address = 0; address < 12'h100 + 16 * num_fingers; address += 4) begin
        logic [31:0] pattern;
        if (!reg_mapped(12'(address)) || reg_kind(12'(address)) != KIND_RW || address == REG_ASSIGN) continue;
        pattern = reg_pattern(12'(address), pass == 1);
        write_okay(12'(address), pattern | ~reg_mask(12'(address)));
        read_expect(12'(address), pattern, 32'hffff_ffff, "read back of a written pattern");
      end

    for (int pass = 0; pass < 2; pass++) begin
      write_okay(REG_ASSIGN, reg_pattern(REG_ASSIGN, pass == 1) | ~reg_mask(REG_ASSIGN));
      read_expect(REG_ASSIGN, reg_pattern(REG_ASSIGN, pass == 1), 32'hffff_ffff, "read back of ASSIGN");
    end
    write_okay(REG_ASSIGN, 32'h0);

    // read-only registers ignore writes
    write_okay(REG_ID, 32'h0);
    read_expect(REG_ID, reg_reset(REG_ID), 32'hffff_ffff, "ID after a write");
    write_okay(REG_SB_LOST, 32'hffff_ffff);
    read_expect(REG_SB_LOST, 32'h0, 32'hffff_ffff, "SB_LOST after a write");

    // status flags clear on a write of ones
    write_okay(REG_STATUS, 32'hffff_ffff);
    read_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after a write of ones");

    // finger registers are locked while the finger is assigned
    last_finger = num_fingers - 1;
    write_okay(REG_ASSIGN, 32'h1 | (32'h1 << last_finger));
    for (int field = 0; field < 4; field++) begin
      logic [11:0] address;
      address = REG_FINGER + 12'(16 * (field % 2 == 0 ? 0 : last_finger) + 4 * field);
      access(1'b1, address, reg_pattern(address, 1'b0), 1'b0, response, read_data);
      if (response != RESP_ERROR)
        fail($sformatf("write to 0x%03h of an assigned finger: %s, expected ERROR", address, response_name(response)));
      read_expect(address, reg_pattern(address, 1'b1), 32'hffff_ffff, "finger register after a refused write");
    end
    write_okay(REG_ASSIGN, 32'h0);
    write_okay(REG_FINGER + 12'h008, reg_pattern(REG_FINGER + 12'h008, 1'b0));
    read_expect(REG_FINGER + 12'h008, reg_pattern(REG_FINGER + 12'h008, 1'b0), 32'hffff_ffff,
                "finger register written after unassignment");
    bus_release();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : main
    int          seed;
    logic [31:0] identity;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      error_count++;
      finish_run();
      disable main;
    end
    seed = 0;
    for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + test_name[k];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_errors=%d", print_errors));
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 32'h0) random_state = 32'h1;

    quiet  = test_name == "workload" || test_name == "idle" || test_name == "partial";
    load_case();
    jitter = !quiet && !case_has_holds;
    if (error_count > 0) begin
      finish_run();
      disable main;
    end

    watchdog_ns = 3.0 * real'(end_index + 1024) * SAMPLE_CYCLES * core_period + 3.0e6;
    power_on_reset();

    bus_acquire();
    wait_core_ready();
    read_okay(REG_ID, identity);
    bus_release();
    num_fingers = int'(identity[15:8]);
    if (identity[31:16] != 16'h5241 || identity[7:0] != 8'h01 || num_fingers < 8 || num_fingers > 16) begin
      fail($sformatf("ID reads 0x%08h", identity));
      num_fingers = 12;
    end

    if (test_name == "resets") run_resets();
    else begin
      run_case();
      end_checks();
      if (test_name == "workload") report_symbol_cycles();
      if (quiet) report_power_window();
      if (test_name == "config") register_checks();
      if (test_name == "schedule") restart_case();
    end
    finish_run();
  end

endmodule
