// -----------------------------------------------------------------------------
// cfg_regs.sv  Register map, status flags and finger write strobes
// -----------------------------------------------------------------------------

module cfg_regs #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst_n,

  input  logic                              req_async,
  input  logic [11:0]                       haddr_held,
  input  logic [31:0]                       hwdata_held,
  input  logic                              hwrite_held,
  output logic                              ack,
  output logic                              err,
  output logic [31:0]                       rdata,
  output logic                              core_alive,

  input  logic                              drop,
  input  logic                              overflow,
  input  logic                              sweep_busy,
  input  logic [15:0]                       sb_lost,
  input  logic [5:0][19:0]                  sir_s,
  input  logic [5:0][19:0]                  sir_i,
  input  logic [NUM_FINGERS-1:0][17:0]      cfg_offset,
  input  logic [NUM_FINGERS-1:0][17:0]      cfg_xseed,
  input  logic [NUM_FINGERS-1:0][14:0]      cfg_code,
  input  logic [NUM_FINGERS-1:0][7:0]       cfg_tn,

  output logic                              run,
  output logic                              stop_toggle,
  output logic                              cm_enable,
  output logic [NUM_FINGERS-1:0]            assigned,
  output logic [5:0]                        bank_active,
  output logic [2:0]                        sf_log,
  output logic [7:0]                        t_ref,
  output logic [11:0]                       deskew,
  output logic [9:0]                        finger_tpc_first,
  output logic [3:0]                        finger_tpc_len,
  output logic [3:0]                        weight_shift,
  output logic [3:0]                        comb_shift,
  output logic [2:0]                        est_k,
  output logic [7:0]                        sir_thresh,
  output logic [17:0]                       rls_map,
  output logic [2:0]                        cm_length,
  output logic [2:0]                        cm_repeat,
  output logic [7:0][15:0]                  cm_pattern,
  output logic [NUM_FINGERS-1:0][3:0]       cfg_we,
  output logic [31:0]                       cfg_wdata,
  output logic                              written,
  output logic                              gate_en
);

  // -----------------------------------------------------------------------------
  // Word addresses of the global page
  // -----------------------------------------------------------------------------
  localparam logic [5:0] WORD_ID          = 6'h00;
  localparam logic [5:0] WORD_CTRL        = 6'h01;
  localparam logic [5:0] WORD_STATUS      = 6'h02;
  localparam logic [5:0] WORD_ASSIGN      = 6'h03;
  localparam logic [5:0] WORD_BANK_ACTIVE = 6'h04;
  localparam logic [5:0] WORD_DPCH        = 6'h05;
  localparam logic [5:0] WORD_DESKEW      = 6'h06;
  localparam logic [5:0] WORD_SLOTFMT     = 6'h07;
  localparam logic [5:0] WORD_SCALE       = 6'h08;
  localparam logic [5:0] WORD_SIR_THRESH  = 6'h09;
  localparam logic [5:0] WORD_RLS_MAP     = 6'h0A;
  localparam logic [5:0] WORD_CM_CFG      = 6'h0B;
  localparam logic [5:0] WORD_SB_LOST     = 6'h0C;
  localparam logic [5:0] WORD_DROP_COUNT  = 6'h0D;
  localparam logic [5:0] WORD_CM_PATTERN  = 6'h10;
  localparam logic [5:0] WORD_SIR_S       = 6'h20;
  localparam logic [5:0] WORD_SIR_I       = 6'h28;

  localparam logic [7:0]  FINGER_COUNT   = 8'(NUM_FINGERS);
  localparam logic [15:0] FINGER_PRESENT = 16'((17'd1 << NUM_FINGERS) - 17'd1);

  logic                    req_sync;
  logic                    access;
  logic                    global_page;
  logic                    finger_page;
  logic [5:0]              word;
  logic [3:0]              finger_index;
  logic [1:0]              finger_register;
  logic                    finger_mapped;
  logic                    finger_assigned;
  logic                    word_aligned;
  logic                    global_mapped;
  logic [31:0]             global_word;
  logic [31:0]             finger_word;
  logic [15:0]             pattern_word;
  logic [3:0]              register_strobe;
  logic                    reject;
  logic                    write;
  logic [2:0]              table_index;
  logic                    status_write;
  logic                    late;
  logic                    sb_overflow;
  logic [15:0]             drop_count;
  logic [9:0]              tpc_first;
  logic [3:0]              tpc_len;
  logic                    format_written;
  logic                    format_step;
  logic                    branch_hold;

  // -----------------------------------------------------------------------------
  // Request handshake
  // -----------------------------------------------------------------------------
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  // The holding registers are stable from before the request rises until the
  // bridge has seen the acknowledge, so they are decoded here without a copy.
  assign access = req_sync & ~ack;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // -----------------------------------------------------------------------------
  // Address decode
  // -----------------------------------------------------------------------------
  assign word_aligned    = haddr_held[1:0] == 2'b00;
  assign global_page     = haddr_held[11:8] == 4'h0;
  assign finger_page     = haddr_held[11:8] == 4'h1;
  assign word            = haddr_held[7:2];
  assign finger_index    = haddr_held[7:4];
  assign finger_register = haddr_held[3:2];
  assign finger_mapped   = finger_page & FINGER_PRESENT[finger_index];
  assign table_index   = haddr_held[4:2];

  always_comb begin
    finger_assigned = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (finger_index == 4'(f)) begin
        finger_assigned = assigned[f];
      end
    end
  end

  assign reject = ~word_aligned |
                  ~((global_page & global_mapped) | finger_mapped) |
                  (finger_mapped & hwrite_held & finger_assigned);
  assign write  = access & hwrite_held & ~reject;

  // -----------------------------------------------------------------------------
  // Read mux, global page
  // -----------------------------------------------------------------------------
  assign pattern_word = cm_pattern[table_index];

  always_comb begin
    global_mapped = 1'b1;
    global_word   = '0;
    case (word)
      WORD_ID:          global_word = {16'h5241, FINGER_COUNT, 8'h01};
      WORD_CTRL:        global_word[1:0]   = {cm_enable, run};
      WORD_STATUS:      global_word[2:0]   = {sweep_busy, sb_overflow, late};
      WORD_ASSIGN:      global_word[NUM_FINGERS-1:0] = assigned;
      WORD_BANK_ACTIVE: global_word[5:0]   = bank_active;
      WORD_DPCH:        global_word[15:0]  = {t_ref, 5'b0, sf_log};
      WORD_DESKEW:      global_word[11:0]  = deskew;
      WORD_SLOTFMT:     global_word[19:0]  = {tpc_len, 6'b0, tpc_first};
      WORD_SCALE:       global_word[18:0]  = {est_k, 4'b0, comb_shift, 4'b0, weight_shift};
      WORD_SIR_THRESH:  global_word[7:0]   = sir_thresh;
      WORD_RLS_MAP:     global_word[17:0]  = rls_map;
      WORD_CM_CFG:      global_word[6:0]   = {cm_repeat, 1'b0, cm_length};
      WORD_SB_LOST:     global_word[15:0]  = sb_lost;
      WORD_DROP_COUNT:  global_word[15:0]  = drop_count;
      default: begin
        if (word[5:3] == WORD_CM_PATTERN[5:3]) begin
          global_word[16:0] = {pattern_word[15], 1'b0, pattern_word[14:0]};
        end else if (word[5:3] == WORD_SIR_S[5:3] && table_index < 3'd6) begin
          global_word[19:0] = sir_s[table_index];
        end else if (word[5:3] == WORD_SIR_I[5:3] && table_index < 3'd6) begin
          global_word[19:0] = sir_i[table_index];
        end else begin
          global_mapped = 1'b0;
        end
      end
    endcase
  end

  // -----------------------------------------------------------------------------
  // Read mux, finger page
  // -----------------------------------------------------------------------------
  always_comb begin
    finger_word = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (finger_index == 4'(f)) begin
        case (finger_register)
          2'd0:    finger_word[17:0] = cfg_offset[f];
          2'd1:    finger_word[17:0] = cfg_xseed[f];
          2'd2:    finger_word[14:0] = cfg_code[f] & 15'h71FF;
          default: finger_word[7:0]  = cfg_tn[f];
        endcase
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Response
  // -----------------------------------------------------------------------------
  // Response and read data have no reset. They are taken only with the
  // acknowledge, and a core reset that lands while the bridge samples them must
  // not change them under its synchronizer.
  always_ff @(posedge gclk) begin
    if (access) begin
      err <= reject;
    end
  end

  always_ff @(posedge gclk) begin
    if (access & ~hwrite_held) begin
      rdata <= finger_page ? finger_word : global_word;
    end
  end

  // -----------------------------------------------------------------------------
  // Configuration registers
  // -----------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      cm_enable <= 1'b0;
    end else if (write & global_page & (word == WORD_CTRL)) begin
      run       <= hwdata_held[0];
      cm_enable <= hwdata_held[1];
    end
  end

  // Each write that clears run flips stop_toggle, so the reference timer sees
  // a stop that ends before its next sample.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stop_toggle <= 1'b0;
    end else if (write & global_page & (word == WORD_CTRL) & run & ~hwdata_held[0]) begin
      stop_toggle <= ~stop_toggle;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      assigned <= '0;
    end else if (write & global_page & (word == WORD_ASSIGN)) begin
      assigned <= hwdata_held[NUM_FINGERS-1:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= '0;
    end else if (write & global_page & (word == WORD_BANK_ACTIVE)) begin
      bank_active <= hwdata_held[5:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sf_log <= '0;
      t_ref  <= '0;
    end else if (write & global_page & (word == WORD_DPCH)) begin
      sf_log <= hwdata_held[2:0];
      t_ref  <= hwdata_held[15:8];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      deskew <= 12'd256;
    end else if (write & global_page & (word == WORD_DESKEW)) begin
      deskew <= hwdata_held[11:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_first <= '0;
      tpc_len   <= 4'd1;
    end else if (write & global_page & (word == WORD_SLOTFMT)) begin
      tpc_first <= hwdata_held[9:0];
      tpc_len   <= hwdata_held[19:16];
    end
  end

  // Slot format of the fingers
  // A finger takes the format of a slot two edges after the edge that takes
  // the sample of its first chip. This copy follows SLOTFMT two edges late, so
  // that the finger sees the value of that sample's edge. The held address is
  // still the write's in the cycle after it.
  assign format_written = written & global_page & (word == WORD_SLOTFMT);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      format_step <= 1'b0;
    end else begin
      format_step <= format_written;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      finger_tpc_first <= '0;
      finger_tpc_len   <= 4'd1;
    end else if (format_step) begin
      finger_tpc_first <= tpc_first;
      finger_tpc_len   <= tpc_len;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      weight_shift <= '0;
      comb_shift   <= '0;
      est_k        <= '0;
    end else if (write & global_page & (word == WORD_SCALE)) begin
      weight_shift <= hwdata_held[3:0];
      comb_shift   <= hwdata_held[11:8];
      est_k        <= hwdata_held[18:16];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sir_thresh <= '0;
    end else if (write & global_page & (word == WORD_SIR_THRESH)) begin
      sir_thresh <= hwdata_held[7:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rls_map <= '0;
    end else if (write & global_page & (word == WORD_RLS_MAP)) begin
      rls_map <= hwdata_held[17:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cm_length <= '0;
      cm_repeat <= '0;
    end else if (write & global_page & (word == WORD_CM_CFG)) begin
      cm_length <= hwdata_held[2:0];
      cm_repeat <= hwdata_held[6:4];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_pattern
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        cm_pattern[j] <= '0;
      end else if (write & global_page & (word == WORD_CM_PATTERN + 6'(j))) begin
        cm_pattern[j] <= {hwdata_held[16], hwdata_held[14:0]};
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Status flags and counters
  // -----------------------------------------------------------------------------
  assign status_write = write & global_page & (word == WORD_STATUS);

  // A flag raised in the cycle of a clearing write stays set.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      late        <= 1'b0;
      sb_overflow <= 1'b0;
    end else begin
      late        <= drop | (late & ~(status_write & hwdata_held[0]));
      sb_overflow <= overflow | (sb_overflow & ~(status_write & hwdata_held[1]));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // -----------------------------------------------------------------------------
  // Finger write strobes
  // -----------------------------------------------------------------------------
  // Finger registers take the held write data directly. A write to an assigned
  // finger is rejected above, so no strobe reaches a running finger.
  assign cfg_wdata = hwdata_held;

  assign register_strobe = 4'b0001 << finger_register;

  always_comb begin
    cfg_we = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (write & finger_page & (finger_index == 4'(f))) begin
        cfg_we[f] = register_strobe;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Branch enable
  // -----------------------------------------------------------------------------
  // written marks the cycle after every applied write. The units compare their
  // copies of run, ASSIGN, BANK_ACTIVE and SIR_THRESH in that cycle, so their
  // branch enables take this register instead of the wide compares.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write;
    end
  end

  // branch_hold is written with one more cycle after SLOTFMT for the copy
  // above. It is a register of its own to keep the enable one OR deep.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      branch_hold <= 1'b0;
    end else begin
      branch_hold <= write | format_written;
    end
  end

  assign gate_en = (req_sync ^ ack) | branch_hold | drop | overflow;

endmodule
