// -----------------------------------------------------------------------------
// rake.sv  Tahr-RAKE top level
// -----------------------------------------------------------------------------

module rake #(
  parameter int NUM_FINGERS = 8
) (
  input  logic           core_clk,
  input  logic           hclk,
  input  logic           core_rst_n,
  input  logic           hresetn,

  input  logic [7:0]     rx_i,
  input  logic [7:0]     rx_q,
  input  logic           rx_valid,
  input  logic           rx_frame,

  input  logic [135:0]   pt_in_data,
  output logic [135:0]   pt_out_data,

  output logic [7:0]     sb_data,
  output logic           sb_valid,
  input  logic           sb_ready,

  output logic           tpc_valid,
  output logic           tpc_down,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  input  logic           scan_mode,
  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]     scan_out
);

  localparam int N      = NUM_FINGERS;
  localparam int GROUPS = (NUM_FINGERS + 3) / 4;

  // -----------------------------------------------------------------------------
  // Nets
  // -----------------------------------------------------------------------------
  logic                  rst_n;
  logic                  hrst_n;

  logic [7:0]            smp_i;
  logic [7:0]            smp_q;
  logic                  smp_valid;
  logic                  smp_frame;

  logic                  req;
  logic [11:0]           haddr_held;
  logic [31:0]           hwdata_held;
  logic                  hwrite_held;
  logic                  ack;
  logic                  err;
  logic [31:0]           rdata;
  logic                  core_alive;

  logic                  run;
  logic                  stop_toggle;
  logic                  cm_enable;
  logic [N-1:0]          assigned;
  logic [5:0]            bank_active;
  logic [2:0]            sf_log;
  logic [7:0]            t_ref;
  logic [11:0]           deskew;
  logic [9:0]            finger_tpc_first;
  logic [3:0]            finger_tpc_len;
  logic [3:0]            weight_shift;
  logic [3:0]            comb_shift;
  logic [2:0]            est_k;
  logic [7:0]            sir_thresh;
  logic [17:0]           rls_map;
  logic [2:0]            cm_length;
  logic [2:0]            cm_repeat;
  logic [7:0][15:0]      cm_pattern;
  logic [N-1:0][3:0]     cfg_we;
  logic [31:0]           cfg_wdata;

  logic [16:0]           hc;
  logic                  ref_first_half;
  logic                  ref_num_valid;
  logic                  ref_after_stop;
  logic [9:0]            ref_last_num;
  logic [9:0]            ref_next_num;
  logic [15:0]           ref_last_cm;
  logic [15:0]           ref_next_cm;
  logic                  rd_sym_end;
  logic [9:0]            rd_sym_num;
  logic                  ref_frame;
  logic                  rd_gap;
  logic                  rd_jump;
  logic                  rd_jump_ahead;
  logic                  rd_jump_all;

  logic [N-1:0][17:0]    cfg_offset;
  logic [N-1:0][17:0]    cfg_xseed;
  logic [N-1:0][14:0]    cfg_code;
  logic [N-1:0][7:0]     cfg_tn;
  logic [N-1:0][2:0]     finger_cell;
  logic [N-1:0]          dreq;
  logic [N-1:0][11:0]    dsym_i;
  logic [N-1:0][11:0]    dsym_q;
  logic [N-1:0][9:0]     dsym_num;
  logic [N-1:0]          dsym_tpc;
  logic [N-1:0]          dsym_tpc_last;
  logic [N-1:0]          preq;
  logic [N-1:0][11:0]    psym_i;
  logic [N-1:0][11:0]    psym_q;
  logic [N-1:0]          tpc_end;
  logic [N-1:0]          tpc_end_gap;
  logic [N-1:0][3:0]     tpc_slot;
  logic [N-1:0][9:0]     tpc_frame;
  logic [N-1:0]          running;
  logic [N-1:0]          dgnt;
  logic [N-1:0]          pgnt;

  logic [N-1:0][12:0]    est_i;
  logic [N-1:0][12:0]    est_q;
  logic [5:0]            reliable;
  logic [5:0][19:0]      sir_s;
  logic [5:0][19:0]      sir_i;

  logic [5:0]            acc_valid;
  logic [8:0]            acc_addr;
  logic [31:0]           acc_value;
  logic                  drop;
  logic                  tpc_valid_w;
  logic [3:0]            tpc_finger;
  logic [16:0]           tpc_sum;
  logic                  tpc_last;

  logic [5:0]            cmb_read;
  logic [5:0]            cmb_clear;
  logic [8:0]            cmb_addr;
  logic [5:0]            sweep_write;
  logic [5:0][8:0]       sweep_addr;
  logic [5:0][31:0]      bank_rdata;
  logic [5:0]            rmw_write;
  logic [8:0]            rmw_addr;
  logic [31:0]           rmw_sum;
  logic [5:0]            bank_ready;
  logic [9:0]            last_read;
  logic [15:0]           sb_lost;
  logic                  overflow;
  logic                  sweep_busy;

  logic [GROUPS-1:0]     finger_feed_en;
  logic [GROUPS-1:0]     finger_feed_gclk;
  logic [N-1:0]          finger_gate_en;
  logic [N-1:0]          finger_gclk;
  logic                  ref_timer_gate_en;
  logic                  ref_timer_gclk;
  logic                  chan_est_gate_en;
  logic                  chan_est_feed_gclk;
  logic                  chan_est_gclk;
  logic                  weight_unit_gate_en;
  logic                  weight_unit_feed_gclk;
  logic                  weight_unit_gclk;
  logic                  weight_slot_gate_en;
  logic                  weight_slot_gclk;
  logic                  bank_adder_gate_en;
  logic                  bank_adder_gclk;
  logic                  combiner_gate_en;
  logic                  combiner_gclk;
  logic                  combiner_fifo_gate_en;
  logic                  combiner_fifo_gclk;
  logic                  tpc_unit_gate_en;
  logic                  tpc_unit_feed_gclk;
  logic                  tpc_unit_gclk;
  logic                  config_gate_en;
  logic                  config_written;
  logic                  config_gclk;
  logic [N-1:0]          track_gate_en;
  logic [N-1:0]          track_gclk;
  logic [5:0]            bank_gate_en;
  logic [5:0]            bank_gclk;
  logic                  pass_one_gate_en;
  logic                  pass_one_gclk;
  logic                  pass_gate_en;
  logic                  pass_gclk;
  logic                  pass_changed_gate_en;
  logic                  pass_changed_gclk;
  logic                  sample_strobe_gate_en;
  logic                  sample_strobe_gclk;
  logic                  sample_gate_en;
  logic                  sample_gclk;
  logic                  bus_gate_en;
  logic                  bus_gclk;

  // -----------------------------------------------------------------------------
  // Resets
  // -----------------------------------------------------------------------------
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .rst_n       (rst_n)
  );

  reset_sync u_bus_reset (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .rst_n       (hrst_n)
  );

  // -----------------------------------------------------------------------------
  // Feed clock gates
  // -----------------------------------------------------------------------------
  // Each feed stands in place of the buffer that drove its branch gates, and
  // its enable is the OR of theirs, so it is open whenever one of them is.
  for (genvar k = 0; k < GROUPS; k++) begin : g_finger_feed
    localparam int FIRST = 4 * k;
    localparam int LAST  = (4 * k + 3 < N) ? 4 * k + 3 : N - 1;

    assign finger_feed_en[k] = |(finger_gate_en[LAST:FIRST] | track_gate_en[LAST:FIRST]);

    clock_gate u_feed (
      .clk     (core_clk),
      .enable  (finger_feed_en[k]),
      .scan_en (scan_en),
      .gclk    (finger_feed_gclk[k])
    );
  end

  clock_gate u_feed_chan_est (
    .clk     (core_clk),
    .enable  (chan_est_gate_en),
    .scan_en (scan_en),
    .gclk    (chan_est_feed_gclk)
  );

  clock_gate u_feed_weight_unit (
    .clk     (core_clk),
    .enable  (weight_unit_gate_en),
    .scan_en (scan_en),
    .gclk    (weight_unit_feed_gclk)
  );

  clock_gate u_feed_tpc_unit (
    .clk     (core_clk),
    .enable  (tpc_unit_gate_en),
    .scan_en (scan_en),
    .gclk    (tpc_unit_feed_gclk)
  );

  // -----------------------------------------------------------------------------
  // Branch clock gates
  // -----------------------------------------------------------------------------
  clock_gate u_gate_ref_timer (
    .clk     (core_clk),
    .enable  (ref_timer_gate_en),
    .scan_en (scan_en),
    .gclk    (ref_timer_gclk)
  );

  clock_gate u_gate_chan_est (
    .clk     (chan_est_feed_gclk),
    .enable  (chan_est_gate_en),
    .scan_en (scan_en),
    .gclk    (chan_est_gclk)
  );

  clock_gate u_gate_weight_unit (
    .clk     (weight_unit_feed_gclk),
    .enable  (weight_unit_gate_en),
    .scan_en (scan_en),
    .gclk    (weight_unit_gclk)
  );

  clock_gate u_gate_weight_slot (
    .clk     (core_clk),
    .enable  (weight_slot_gate_en),
    .scan_en (scan_en),
    .gclk    (weight_slot_gclk)
  );

  clock_gate u_gate_bank_adder (
    .clk     (core_clk),
    .enable  (bank_adder_gate_en),
    .scan_en (scan_en),
    .gclk    (bank_adder_gclk)
  );

  clock_gate u_gate_combiner (
    .clk     (core_clk),
    .enable  (combiner_gate_en),
    .scan_en (scan_en),
    .gclk    (combiner_gclk)
  );

  clock_gate u_gate_combiner_fifo (
    .clk     (core_clk),
    .enable  (combiner_fifo_gate_en),
    .scan_en (scan_en),
    .gclk    (combiner_fifo_gclk)
  );

  clock_gate u_gate_tpc_unit (
    .clk     (tpc_unit_feed_gclk),
    .enable  (tpc_unit_gate_en),
    .scan_en (scan_en),
    .gclk    (tpc_unit_gclk)
  );

  clock_gate u_gate_config (
    .clk     (core_clk),
    .enable  (config_gate_en),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  clock_gate u_gate_pass_through (
    .clk     (core_clk),
    .enable  (pass_gate_en),
    .scan_en (scan_en),
    .gclk    (pass_gclk)
  );

  for (genvar b = 0; b < 6; b++) begin : g_bank_gate
    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (bank_gate_en[b]),
      .scan_en (scan_en),
      .gclk    (bank_gclk[b])
    );
  end

  // -----------------------------------------------------------------------------
  // West pin gates
  // -----------------------------------------------------------------------------
  // These enables come from the west input pins within the cycle, so the gates
  // stand at those pins on the one ungated feed from the root.
  clock_gate u_gate_pass_one (
    .clk     (core_clk),
    .enable  (pass_one_gate_en),
    .scan_en (scan_en),
    .gclk    (pass_one_gclk)
  );

  clock_gate u_gate_sample_strobe (
    .clk     (core_clk),
    .enable  (sample_strobe_gate_en),
    .scan_en (scan_en),
    .gclk    (sample_strobe_gclk)
  );

  clock_gate u_gate_sample (
    .clk     (core_clk),
    .enable  (sample_gate_en),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  clock_gate u_gate_pass_changed (
    .clk     (core_clk),
    .enable  (pass_changed_gate_en),
    .scan_en (scan_en),
    .gclk    (pass_changed_gclk)
  );

  // -----------------------------------------------------------------------------
  // Configuration
  // -----------------------------------------------------------------------------
  clock_gate u_gate_bus (
    .clk     (hclk),
    .enable  (bus_gate_en),
    .scan_en (scan_en),
    .gclk    (bus_gclk)
  );

  ahb_bridge u_ahb_bridge (
    .hclk             (hclk),
    .bus_gclk         (bus_gclk),
    .hrst_n           (hrst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .req              (req),
    .haddr_held       (haddr_held),
    .hwdata_held      (hwdata_held),
    .hwrite_held      (hwrite_held),
    .ack_async        (ack),
    .err              (err),
    .rdata            (rdata),
    .core_alive_async (core_alive),
    .gate_en          (bus_gate_en)
  );

  cfg_regs #(
    .NUM_FINGERS (N)
  ) u_cfg_regs (
    .clk              (core_clk),
    .gclk             (config_gclk),
    .rst_n            (rst_n),
    .req_async        (req),
    .haddr_held       (haddr_held),
    .hwdata_held      (hwdata_held),
    .hwrite_held      (hwrite_held),
    .ack              (ack),
    .err              (err),
    .rdata            (rdata),
    .core_alive       (core_alive),
    .drop             (drop),
    .overflow         (overflow),
    .sweep_busy       (sweep_busy),
    .sb_lost          (sb_lost),
    .sir_s            (sir_s),
    .sir_i            (sir_i),
    .cfg_offset       (cfg_offset),
    .cfg_xseed        (cfg_xseed),
    .cfg_code         (cfg_code),
    .cfg_tn           (cfg_tn),
    .run              (run),
    .stop_toggle      (stop_toggle),
    .cm_enable        (cm_enable),
    .assigned         (assigned),
    .bank_active      (bank_active),
    .sf_log           (sf_log),
    .t_ref            (t_ref),
    .deskew           (deskew),
    .finger_tpc_first (finger_tpc_first),
    .finger_tpc_len   (finger_tpc_len),
    .weight_shift     (weight_shift),
    .comb_shift       (comb_shift),
    .est_k            (est_k),
    .sir_thresh       (sir_thresh),
    .rls_map          (rls_map),
    .cm_length        (cm_length),
    .cm_repeat        (cm_repeat),
    .cm_pattern       (cm_pattern),
    .cfg_we           (cfg_we),
    .cfg_wdata        (cfg_wdata),
    .written          (config_written),
    .gate_en          (config_gate_en)
  );

  // -----------------------------------------------------------------------------
  // Sample input and reference timing
  // -----------------------------------------------------------------------------
  rx_front #(
    .NUM_FINGERS (N)
  ) u_rx_front (
    .strobe_gclk    (sample_strobe_gclk),
    .sample_gclk    (sample_gclk),
    .rst_n          (rst_n),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .rx_frame       (rx_frame),
    .assigned       (assigned),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .strobe_gate_en (sample_strobe_gate_en),
    .sample_gate_en (sample_gate_en)
  );

  ref_timer u_ref_timer (
    .gclk           (ref_timer_gclk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .run            (run),
    .stop_toggle    (stop_toggle),
    .sf_log         (sf_log),
    .t_ref          (t_ref),
    .deskew         (deskew),
    .cm_enable      (cm_enable),
    .cm_length      (cm_length),
    .cm_repeat      (cm_repeat),
    .cm_pattern     (cm_pattern),
    .hc             (hc),
    .ref_first_half (ref_first_half),
    .ref_num_valid  (ref_num_valid),
    .ref_after_stop (ref_after_stop),
    .ref_last_num   (ref_last_num),
    .ref_next_num   (ref_next_num),
    .ref_last_cm    (ref_last_cm),
    .ref_next_cm    (ref_next_cm),
    .rd_sym_end     (rd_sym_end),
    .rd_sym_num     (rd_sym_num),
    .ref_frame      (ref_frame),
    .rd_gap         (rd_gap),
    .rd_jump        (rd_jump),
    .rd_jump_ahead  (rd_jump_ahead),
    .rd_jump_all    (rd_jump_all),
    .gate_en        (ref_timer_gate_en)
  );

  // -----------------------------------------------------------------------------
  // Fingers
  // -----------------------------------------------------------------------------
  for (genvar f = 0; f < N; f++) begin : g_finger
    clock_gate u_gate (
      .clk     (finger_feed_gclk[f / 4]),
      .enable  (finger_gate_en[f]),
      .scan_en (scan_en),
      .gclk    (finger_gclk[f])
    );

    clock_gate u_gate_track (
      .clk     (finger_feed_gclk[f / 4]),
      .enable  (track_gate_en[f]),
      .scan_en (scan_en),
      .gclk    (track_gclk[f])
    );

    finger #(
      .INDEX (f)
    ) u_finger (
      .gclk           (finger_gclk[f]),
      .track_gclk     (track_gclk[f]),
      .config_gclk    (config_gclk),
      .rst_n          (rst_n),
      .smp_i          (smp_i),
      .smp_q          (smp_q),
      .smp_valid      (smp_valid),
      .hc             (hc),
      .ref_first_half (ref_first_half),
      .ref_num_valid  (ref_num_valid),
      .ref_after_stop (ref_after_stop),
      .ref_last_num   (ref_last_num),
      .ref_next_num   (ref_next_num),
      .ref_last_cm    (ref_last_cm),
      .ref_next_cm    (ref_next_cm),
      .sf_log         (sf_log),
      .tpc_first      (finger_tpc_first),
      .tpc_len        (finger_tpc_len),
      .assigned       (assigned[f]),
      .cfg_we         (cfg_we[f]),
      .cfg_wdata      (cfg_wdata),
      .dgnt           (dgnt[f]),
      .pgnt           (pgnt[f]),
      .cfg_offset     (cfg_offset[f]),
      .cfg_xseed      (cfg_xseed[f]),
      .cfg_code       (cfg_code[f]),
      .cfg_tn         (cfg_tn[f]),
      .cell_id        (finger_cell[f]),
      .dreq           (dreq[f]),
      .dsym_i         (dsym_i[f]),
      .dsym_q         (dsym_q[f]),
      .dsym_num       (dsym_num[f]),
      .dsym_tpc       (dsym_tpc[f]),
      .dsym_tpc_last  (dsym_tpc_last[f]),
      .preq           (preq[f]),
      .psym_i         (psym_i[f]),
      .psym_q         (psym_q[f]),
      .tpc_end        (tpc_end[f]),
      .tpc_end_gap    (tpc_end_gap[f]),
      .tpc_slot       (tpc_slot[f]),
      .tpc_frame      (tpc_frame[f]),
      .running        (running[f]),
      .gate_en        (finger_gate_en[f]),
      .track_gate_en  (track_gate_en[f])
    );
  end

  // -----------------------------------------------------------------------------
  // Channel estimation and weighting
  // -----------------------------------------------------------------------------
  chan_est #(
    .NUM_FINGERS (N)
  ) u_chan_est (
    .gclk           (chan_est_gclk),
    .rst_n          (rst_n),
    .preq           (preq),
    .psym_i         (psym_i),
    .psym_q         (psym_q),
    .finger_cell    (finger_cell),
    .assigned       (assigned),
    .dreq           (dreq),
    .est_k          (est_k),
    .sir_thresh     (sir_thresh),
    .config_written (config_written),
    .pgnt           (pgnt),
    .est_i          (est_i),
    .est_q          (est_q),
    .reliable       (reliable),
    .sir_s          (sir_s),
    .sir_i          (sir_i),
    .gate_en        (chan_est_gate_en)
  );

  weight_unit #(
    .NUM_FINGERS (N)
  ) u_weight_unit (
    .gclk          (weight_unit_gclk),
    .slot_gclk     (weight_slot_gclk),
    .rst_n         (rst_n),
    .dreq          (dreq),
    .dsym_i        (dsym_i),
    .dsym_q        (dsym_q),
    .dsym_num      (dsym_num),
    .dsym_tpc      (dsym_tpc),
    .dsym_tpc_last (dsym_tpc_last),
    .finger_cell   (finger_cell),
    .assigned      (assigned),
    .est_i         (est_i),
    .est_q         (est_q),
    .weight_shift  (weight_shift),
    .bank_ready    (bank_ready),
    .rd_sym_end    (rd_sym_end),
    .last_read     (last_read),
    .dgnt          (dgnt),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_value     (acc_value),
    .drop          (drop),
    .tpc_valid_w   (tpc_valid_w),
    .tpc_finger    (tpc_finger),
    .tpc_sum       (tpc_sum),
    .tpc_last      (tpc_last),
    .gate_en       (weight_unit_gate_en),
    .slot_gate_en  (weight_slot_gate_en)
  );

  // -----------------------------------------------------------------------------
  // Deskew banks
  // -----------------------------------------------------------------------------
  // One adder serves the six banks, because at most one of them writes a
  // contribution in any cycle.
  bank_adder u_bank_adder (
    .clk        (bank_adder_gclk),
    .rst_n      (rst_n),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_value  (acc_value),
    .rmw_write  (rmw_write),
    .bank_rdata (bank_rdata),
    .rmw_addr   (rmw_addr),
    .rmw_sum    (rmw_sum),
    .gate_en    (bank_adder_gate_en)
  );

  deskew_bank u_bank_0 (
    .clk         (bank_gclk[0]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[0]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[0]),
    .cmb_clear   (cmb_clear[0]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[0]),
    .sweep_addr  (sweep_addr[0]),
    .rdata       (bank_rdata[0]),
    .rmw_write   (rmw_write[0]),
    .gate_en     (bank_gate_en[0])
  );

  deskew_bank u_bank_1 (
    .clk         (bank_gclk[1]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[1]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[1]),
    .cmb_clear   (cmb_clear[1]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[1]),
    .sweep_addr  (sweep_addr[1]),
    .rdata       (bank_rdata[1]),
    .rmw_write   (rmw_write[1]),
    .gate_en     (bank_gate_en[1])
  );

  deskew_bank u_bank_2 (
    .clk         (bank_gclk[2]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[2]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[2]),
    .cmb_clear   (cmb_clear[2]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[2]),
    .sweep_addr  (sweep_addr[2]),
    .rdata       (bank_rdata[2]),
    .rmw_write   (rmw_write[2]),
    .gate_en     (bank_gate_en[2])
  );

  deskew_bank u_bank_3 (
    .clk         (bank_gclk[3]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[3]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[3]),
    .cmb_clear   (cmb_clear[3]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[3]),
    .sweep_addr  (sweep_addr[3]),
    .rdata       (bank_rdata[3]),
    .rmw_write   (rmw_write[3]),
    .gate_en     (bank_gate_en[3])
  );

  deskew_bank u_bank_4 (
    .clk         (bank_gclk[4]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[4]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[4]),
    .cmb_clear   (cmb_clear[4]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[4]),
    .sweep_addr  (sweep_addr[4]),
    .rdata       (bank_rdata[4]),
    .rmw_write   (rmw_write[4]),
    .gate_en     (bank_gate_en[4])
  );

  deskew_bank u_bank_5 (
    .clk         (bank_gclk[5]),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[5]),
    .acc_addr    (acc_addr),
    .rmw_addr    (rmw_addr),
    .rmw_sum     (rmw_sum),
    .cmb_read    (cmb_read[5]),
    .cmb_clear   (cmb_clear[5]),
    .cmb_addr    (cmb_addr),
    .sweep_write (sweep_write[5]),
    .sweep_addr  (sweep_addr[5]),
    .rdata       (bank_rdata[5]),
    .rmw_write   (rmw_write[5]),
    .gate_en     (bank_gate_en[5])
  );

  // -----------------------------------------------------------------------------
  // Combiner and TPC decision
  // -----------------------------------------------------------------------------
  combiner u_combiner (
    .gclk           (combiner_gclk),
    .fifo_gclk      (combiner_fifo_gclk),
    .rst_n          (rst_n),
    .run            (run),
    .bank_active    (bank_active),
    .config_written (config_written),
    .rd_sym_end     (rd_sym_end),
    .rd_sym_num     (rd_sym_num),
    .rd_gap         (rd_gap),
    .rd_jump        (rd_jump),
    .rd_jump_ahead  (rd_jump_ahead),
    .rd_jump_all    (rd_jump_all),
    .comb_shift     (comb_shift),
    .sb_ready       (sb_ready),
    .bank_rdata     (bank_rdata),
    .cmb_read       (cmb_read),
    .cmb_clear      (cmb_clear),
    .cmb_addr       (cmb_addr),
    .sweep_write    (sweep_write),
    .sweep_addr     (sweep_addr),
    .bank_ready     (bank_ready),
    .last_read      (last_read),
    .sb_data        (sb_data),
    .sb_valid       (sb_valid),
    .sb_lost        (sb_lost),
    .overflow       (overflow),
    .sweep_busy     (sweep_busy),
    .gate_en        (combiner_gate_en),
    .fifo_gate_en   (combiner_fifo_gate_en)
  );

  tpc_unit #(
    .NUM_FINGERS (N)
  ) u_tpc_unit (
    .gclk        (tpc_unit_gclk),
    .rst_n       (rst_n),
    .run         (run),
    .ref_frame   (ref_frame),
    .running     (running),
    .assigned    (assigned),
    .tpc_end     (tpc_end),
    .tpc_end_gap (tpc_end_gap),
    .tpc_slot    (tpc_slot),
    .tpc_frame   (tpc_frame),
    .finger_cell (finger_cell),
    .tpc_valid_w (tpc_valid_w),
    .tpc_finger  (tpc_finger),
    .tpc_sum     (tpc_sum),
    .tpc_last    (tpc_last),
    .rls_map     (rls_map),
    .reliable    (reliable),
    .tpc_valid   (tpc_valid),
    .tpc_down    (tpc_down),
    .gate_en     (tpc_unit_gate_en)
  );

  // -----------------------------------------------------------------------------
  // Pass-through bus
  // -----------------------------------------------------------------------------
  pass_through u_pass_through (
    .stage_one_gclk    (pass_one_gclk),
    .changed_gclk      (pass_changed_gclk),
    .stage_two_gclk    (pass_gclk),
    .rst_n             (rst_n),
    .pt_in_data        (pt_in_data),
    .pt_out_data       (pt_out_data),
    .stage_one_gate_en (pass_one_gate_en),
    .stage_two_gate_en (pass_gate_en),
    .changed_gate_en   (pass_changed_gate_en)
  );

  // -----------------------------------------------------------------------------
  // Scan
  // -----------------------------------------------------------------------------
  // The chains are stitched after placement, which drives scan_out then.
  assign scan_out = '0;

endmodule
