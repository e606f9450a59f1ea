// -----------------------------------------------------------------------------
// finger.sv  Rake finger: codes, despreading and symbol hand-off
// -----------------------------------------------------------------------------

module finger #(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        gclk,
  input  logic        track_gclk,
  input  logic        config_gclk,
  input  logic        rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic [16:0] hc,
  input  logic        ref_first_half,
  input  logic        ref_num_valid,
  input  logic        ref_after_stop,
  input  logic [9:0]  ref_last_num,
  input  logic [9:0]  ref_next_num,
  input  logic [15:0] ref_last_cm,
  input  logic [15:0] ref_next_cm,
  input  logic [2:0]  sf_log,
  input  logic [9:0]  tpc_first,
  input  logic [3:0]  tpc_len,
  input  logic        assigned,
  input  logic [3:0]  cfg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dgnt,
  input  logic        pgnt,
  output logic [17:0] cfg_offset,
  output logic [17:0] cfg_xseed,
  output logic [14:0] cfg_code,
  output logic [7:0]  cfg_tn,
  output logic [2:0]  cell_id,
  output logic        dreq,
  output logic [11:0] dsym_i,
  output logic [11:0] dsym_q,
  output logic [9:0]  dsym_num,
  output logic        dsym_tpc,
  output logic        dsym_tpc_last,
  output logic        preq,
  output logic [11:0] psym_i,
  output logic [11:0] psym_q,
  output logic        tpc_end,
  output logic        tpc_end_gap,
  output logic [3:0]  tpc_slot,
  output logic [9:0]  tpc_frame,
  output logic        running,
  output logic        gate_en,
  output logic        track_gate_en
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // The Q chip is the x and y sums 131,072 chips on, taken as the parity of
  // the registers under these masks. The values come from model/gold_masks.py.
  localparam logic [17:0] GOLD_MASK_X = 18'h08050;
  localparam logic [17:0] GOLD_MASK_Y = 18'h0ff60;

  localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;
  localparam logic [3:0]  LAST_SLOT       = 4'd14;

  localparam logic [1:0] PHASE_IDLE    = 2'd0;
  localparam logic [1:0] PHASE_PREPARE = 2'd1;
  localparam logic [1:0] PHASE_SEEK    = 2'd2;
  localparam logic [1:0] PHASE_TRACK   = 2'd3;

  // log2 of the symbol length in chips; SF/2 only applies from SF8 upward
  function automatic logic [3:0] symbol_log(input logic [2:0] sf, input logic sf2);
    return {1'b0, sf} + 4'd2 - {3'b000, sf2 & (sf != 3'd0)};
  endfunction

  // Chip value times a sign, sign-extended; the +1 of a negation is added
  // separately as a carry
  function automatic logic [18:0] chip_term(input logic [8:0] value, input logic negate);
    logic [8:0] flipped;
    flipped = value ^ {9{negate}};
    return {{10{flipped[8]}}, flipped};
  endfunction

  // Arithmetic shift right, then symmetric saturation to 12 bits. The range
  // test reads the unshifted upper bits, so only the 12 result bits pass
  // through the shifter.
  function automatic logic [11:0] scale(input logic [19:0] value, input logic [2:0] shift);
    logic [11:0] shifted;
    logic [7:0]  upper_mask;
    logic        above;
    logic        below;
    shifted    = 12'(signed'(value) >>> shift);
    upper_mask = 8'hff << shift;
    above      = !value[19] & (|(value[18:11] & upper_mask));
    below      = value[19] & (!(&(value[18:11] | ~upper_mask)) | (shifted[10:0] == 11'd0));
    if (above) begin
      return 12'd2047;
    end else if (below) begin
      return 12'h801;
    end else begin
      return shifted;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [17:0] offset;
  logic [6:0]  start_upper;
  logic [17:0] xseed;
  logic [2:0]  code_cell;
  logic [8:0]  code_index;
  logic [7:0]  tn;

  // Scrambling frame start as a half-chip count, O mod 76,800. Since 76,800
  // is 75 x 1,024, only the upper eight bits of O need the fold. The folded
  // bits are registered from the write data together with O, which keeps the
  // fold out of the start compare.
  logic [7:0] wdata_upper;
  logic [8:0] wdata_fold;

  assign wdata_upper = cfg_wdata[17:10];

  always_comb begin
    if (signed'(wdata_upper) >= 8'sd75) begin
      wdata_fold = -9'sd75;
    end else if (!wdata_upper[7]) begin
      wdata_fold = 9'd0;
    end else if (signed'(wdata_upper) >= -8'sd75) begin
      wdata_fold = 9'sd75;
    end else begin
      wdata_fold = 9'sd150;
    end
  end

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      offset      <= 18'd0;
      start_upper <= 7'd0;
    end else if (cfg_we[0]) begin
      offset      <= cfg_wdata[17:0];
      start_upper <= 7'({wdata_upper[7], wdata_upper} + wdata_fold);
    end
  end

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      xseed <= 18'd0;
    end else if (cfg_we[1]) begin
      xseed <= cfg_wdata[17:0];
    end
  end

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_cell  <= 3'd0;
      code_index <= 9'd0;
    end else if (cfg_we[2]) begin
      code_cell  <= cfg_wdata[14:12];
      code_index <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tn <= 8'd0;
    end else if (cfg_we[3]) begin
      tn <= cfg_wdata[7:0];
    end
  end

  assign cfg_offset = offset;
  assign cfg_xseed  = xseed;
  assign cfg_code   = {code_cell, 3'b000, code_index};
  assign cfg_tn     = tn;
  assign cell_id    = code_cell;

  logic [16:0] start_hc;

  assign start_hc = {start_upper, offset[9:0]};

  // OVSF mask: rev_m of the code index at the configured SF
  logic [3:0]  config_log;
  logic [8:0]  config_mask;
  logic [9:0]  slot_symbols_last;
  logic [8:0]  code_mirror;
  logic [8:0]  code_reversed;

  assign config_log        = {1'b0, sf_log} + 4'd2;
  assign config_mask       = 9'((10'd1 << config_log) - 10'd1);
  assign slot_symbols_last = 10'((12'd2560 >> config_log) - 12'd1);

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      code_mirror[bit_index] = code_index[8 - bit_index];
    end
  end

  assign code_reversed = code_mirror >> (4'd9 - config_log);

  // ---------------------------------------------------------------------------
  // Phase and chip strobe
  // ---------------------------------------------------------------------------
  // After assignment the branch opens once to load the chip 0 state, then on
  // every sample until the sample at hc = O, then on every second sample.
  logic [1:0] phase;
  logic       skip;
  logic       chip_cycle;
  logic       take;
  logic       hit;
  logic       chip_go;
  logic       preload;
  logic       pilot_last;
  logic       dpch_last;

  assign take = smp_valid & ((phase == PHASE_PREPARE) | (phase == PHASE_SEEK)
                           | ((phase == PHASE_TRACK) & !skip));

  assign preload = phase == PHASE_PREPARE;
  assign hit     = chip_cycle & (phase == PHASE_SEEK) & (hc == start_hc);
  assign chip_go = (chip_cycle & (phase == PHASE_TRACK)) | hit;

  always_ff @(posedge track_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (!assigned) begin
      phase <= PHASE_IDLE;
    end else if (phase == PHASE_IDLE) begin
      phase <= PHASE_PREPARE;
    end else if (preload) begin
      phase <= PHASE_SEEK;
    end else if (hit) begin
      phase <= PHASE_TRACK;
    end
  end

  always_ff @(posedge track_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (hit) begin
      skip <= 1'b1;
    end else if (smp_valid && phase == PHASE_TRACK) begin
      skip <= !skip;
    end
  end

  // The strobe fans out to every finger, so it ends at these two registers.
  always_ff @(posedge track_gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip_cycle <= 1'b0;
      gate_en    <= 1'b0;
    end else begin
      chip_cycle <= assigned & take;
      gate_en    <= assigned & ((phase == PHASE_IDLE) | take | dreq | preq
                              | (chip_cycle & (pilot_last | dpch_last)));
    end
  end

  // Once seeking, these registers change only with a sample, the chip strobe
  // or a hand-off request, so the branch stops between samples. It also runs
  // for the cycle that returns the phase to idle, after which they hold still.
  assign track_gate_en = assigned ? ((phase < PHASE_SEEK) | smp_valid | chip_cycle | gate_en | dreq | preq)
                                  : (phase != PHASE_IDLE);

  // ---------------------------------------------------------------------------
  // Gold code
  // ---------------------------------------------------------------------------
  // x_state and y_state hold the registers of the next chip, code_i and
  // code_q the code of the current chip.
  logic [17:0] x_state;
  logic [17:0] y_state;
  logic        code_i;
  logic        code_q;
  logic [15:0] frame_chip;
  logic        code_restart;
  logic [17:0] x_source;
  logic [17:0] y_source;

  assign code_restart = preload | (frame_chip == LAST_FRAME_CHIP);
  assign x_source     = code_restart ? xseed : x_state;
  assign y_source     = code_restart ? 18'h3ffff : y_state;

  always_ff @(posedge gclk) begin
    if (preload || chip_go) begin
      x_state <= {x_source[0] ^ x_source[7], x_source[17:1]};
      y_state <= {y_source[0] ^ y_source[5] ^ y_source[7] ^ y_source[10], y_source[17:1]};
      code_i  <= x_source[0] ^ y_source[0];
      code_q  <= (^(x_source & GOLD_MASK_X)) ^ (^(y_source & GOLD_MASK_Y));
    end
  end

  // ---------------------------------------------------------------------------
  // Chip position
  // ---------------------------------------------------------------------------
  // The slot position is kept as the chip within a symbol of the configured
  // SF and that symbol's index, which also serves the TPC field.
  logic [8:0]  symbol_chip;
  logic [9:0]  slot_symbol;
  logic [3:0]  slot_index;
  logic        frame_start;
  logic        dpch_started;
  logic        dpch_first;
  logic        ovsf_negate;
  logic [15:0] frame_flags;
  logic        frame_numbered;
  logic        numbered;
  logic [9:0]  symbol_number;
  logic        running_flag;
  logic        slot_begin;

  logic [15:0] frame_chip_next;
  logic        frame_start_next;
  logic        frame_start_step;
  logic        position_clear;
  logic        config_end;
  logic        slot_end;
  logic        symbol_restart;
  logic [8:0]  symbol_chip_step;
  logic [8:0]  symbol_chip_next;
  logic [9:0]  slot_symbol_next;
  logic [3:0]  slot_index_next;
  logic [15:0] flags_select;
  logic [9:0]  number_select;
  logic        sf2_now;
  logic [3:0]  plain_log;
  logic        halved;
  logic [8:0]  plain_mask;
  logic [8:0]  halved_mask;
  logic [8:0]  symbol_mask_now;
  logic [3:0]  symbol_log_frame;
  logic [8:0]  symbol_mask_frame;
  logic        slot_gap;

  assign frame_chip_next  = code_restart ? 16'd0 : frame_chip + 16'd1;
  assign config_end       = symbol_chip == config_mask;
  assign slot_end         = config_end & (slot_symbol == slot_symbols_last);

  // The frame start is compared on the current count, one below T_n x 256,
  // to keep the increment out of the compare.
  assign frame_start_step = pilot_last & (frame_chip[15:8] == tn - 8'd1);
  assign frame_start_next = code_restart ? (tn == 8'd0) : frame_start_step;
  assign position_clear   = preload | frame_start_next;

  assign symbol_restart   = position_clear | config_end;
  assign symbol_chip_step = symbol_chip + 9'd1;
  assign symbol_chip_next = symbol_restart ? 9'd0 : symbol_chip_step;

  always_comb begin
    if (position_clear || slot_end) begin
      slot_symbol_next = 10'd0;
    end else if (config_end) begin
      slot_symbol_next = slot_symbol + 10'd1;
    end else begin
      slot_symbol_next = slot_symbol;
    end
  end

  always_comb begin
    if (position_clear) begin
      slot_index_next = 4'd0;
    end else if (slot_end) begin
      slot_index_next = (slot_index == LAST_SLOT) ? 4'd0 : slot_index + 4'd1;
    end else begin
      slot_index_next = slot_index;
    end
  end

  // The reference frame start nearest in time gives the number and flags
  assign flags_select  = ref_first_half ? ref_last_cm : ref_next_cm;
  assign number_select = ref_first_half ? ref_last_num : ref_next_num;

  // Both symbol lengths are decoded from the SF alone, and the SF/2 flag of
  // the reference only selects between them, because that flag arrives late.
  // SF/2 halves the symbol only from SF8 upward.
  assign plain_log         = symbol_log(sf_log, 1'b0);
  assign halved            = sf_log != 3'd0;
  assign plain_mask        = 9'((10'd1 << plain_log) - 10'd1);
  assign halved_mask       = plain_mask >> halved;
  assign sf2_now           = frame_start ? flags_select[15] : frame_flags[15];
  assign symbol_mask_now   = sf2_now ? halved_mask : plain_mask;
  assign symbol_log_frame  = symbol_log(sf_log, frame_flags[15]);
  assign symbol_mask_frame = 9'((10'd1 << symbol_log_frame) - 10'd1);
  assign slot_gap          = frame_flags[slot_index];

  always_ff @(posedge gclk) begin
    if (preload || chip_go) begin
      frame_chip  <= frame_chip_next;
      frame_start <= frame_start_next;
      symbol_chip <= symbol_chip_next;
      slot_symbol <= slot_symbol_next;
      slot_index  <= slot_index_next;
      slot_begin  <= position_clear | slot_end;
      dpch_first  <= symbol_restart | ((symbol_chip_step & symbol_mask_now) == 9'd0);
      ovsf_negate <= !symbol_restart & (^(symbol_chip_step & symbol_mask_now & code_reversed));
    end
  end

  always_ff @(posedge gclk) begin
    if (preload) begin
      frame_flags  <= 16'h0000;
      dpch_started <= 1'b0;
      running_flag <= 1'b0;
    end else if (chip_go && frame_start) begin
      frame_flags  <= flags_select;
      dpch_started <= 1'b1;
      running_flag <= running_flag | ref_num_valid;
    end
  end

  // ref_num_valid is low at the first sample after run is cleared, and
  // ref_after_stop is high at the sample after that, so the first chip of
  // either phase after a stop ends the numbering. The frame in progress then
  // hands off nothing more, and no symbol numbered before a restart reaches
  // the banks after it.
  always_ff @(posedge gclk) begin
    if (preload) begin
      frame_numbered <= 1'b0;
    end else if (chip_go && (frame_start || !ref_num_valid || ref_after_stop)) begin
      frame_numbered <= ref_num_valid & (frame_start | !ref_after_stop);
    end
  end

  assign numbered = frame_numbered & ref_num_valid & !ref_after_stop;

  always_ff @(posedge gclk) begin
    if (chip_go && (frame_start || dpch_last)) begin
      symbol_number <= frame_start ? number_select : symbol_number + 10'd1;
    end
  end

  assign running = running_flag & (phase == PHASE_TRACK);

  // ---------------------------------------------------------------------------
  // Symbol boundaries and TPC field
  // ---------------------------------------------------------------------------
  logic        pilot_first;
  logic [9:0]  slot_tpc_first;
  logic [3:0]  slot_tpc_len;
  logic [10:0] field_offset;
  logic        in_field;
  logic        field_last;
  logic        field_done;

  assign pilot_first = frame_chip[7:0] == 8'h00;
  assign pilot_last  = frame_chip[7:0] == 8'hff;
  assign dpch_last   = dpch_started & ((symbol_chip & symbol_mask_frame) == symbol_mask_frame);

  // Each slot keeps the field of its first chip. The format input follows
  // SLOTFMT two edges late, so a write lands on the slot only when it takes
  // effect before the edge that takes that chip's sample. No field decision
  // falls on a first chip.
  always_ff @(posedge gclk) begin
    if (chip_go && slot_begin) begin
      slot_tpc_first <= tpc_first;
      slot_tpc_len   <= tpc_len;
    end
  end

  // The field is counted in symbols of the configured SF, so an SF/2 frame
  // covers the same chips with twice the symbols.
  assign field_offset = {1'b0, slot_symbol} - {1'b0, slot_tpc_first};
  assign in_field     = (field_offset[10:4] == 7'd0) & (field_offset[3:0] < slot_tpc_len);
  assign field_last   = in_field & (field_offset[3:0] == slot_tpc_len - 4'd1) & config_end;
  assign field_done   = chip_go & running_flag & field_last;

  // ---------------------------------------------------------------------------
  // Despreading
  // ---------------------------------------------------------------------------
  // d = x conj(S) is a (i + c q) + j a (q - c i) with c = a b, so the two
  // brackets are formed once and each accumulator adds them with the sign a,
  // times the OVSF sign for the DPCH. A code bit of one is a sign of -1.
  logic [18:0] dpch_acc_i;
  logic [18:0] dpch_acc_q;
  logic [17:0] pilot_acc_i;
  logic [17:0] pilot_acc_q;

  logic        code_product;
  logic [8:0]  bracket_i;
  logic [8:0]  bracket_q;
  logic        dpch_negate;
  logic [18:0] plain_bias;
  logic [18:0] halved_bias;
  logic [18:0] dpch_bias;
  logic [18:0] dpch_base_i;
  logic [18:0] dpch_base_q;
  logic [18:0] dpch_sum_i;
  logic [18:0] dpch_sum_q;
  logic [17:0] pilot_base_i;
  logic [17:0] pilot_base_q;
  logic [17:0] pilot_sum_i;
  logic [17:0] pilot_sum_q;

  // Input isolation
  // The sample bus toggles every 16 cycles in every finger. Holding it at zero
  // outside the finger's own chip cycle keeps an idle finger's adders still.
  logic [7:0] chip_i;
  logic [7:0] chip_q;

  assign chip_i = smp_i & {8{chip_cycle}};
  assign chip_q = smp_q & {8{chip_cycle}};

  assign code_product     = code_i ^ code_q;
  assign bracket_i = {chip_i[7], chip_i} + ({chip_q[7], chip_q} ^ {9{code_product}}) + {8'd0, code_product};
  assign bracket_q = {chip_q[7], chip_q} + ({chip_i[7], chip_i} ^ {9{!code_product}}) + {8'd0, !code_product};

  assign dpch_negate = code_i ^ ovsf_negate;

  // Round half up: the symbol starts at 2^(m-4), since the sum is scaled by
  // 8 before the shift by m.
  assign plain_bias  = (plain_log >= 4'd4) ? 19'd1 << (plain_log - 4'd4) : 19'd0;
  assign halved_bias = plain_bias >> halved;
  assign dpch_bias   = sf2_now ? halved_bias : plain_bias;

  assign dpch_base_i = dpch_first ? dpch_bias : dpch_acc_i;
  assign dpch_base_q = dpch_first ? dpch_bias : dpch_acc_q;

  assign dpch_sum_i = dpch_base_i + chip_term(bracket_i, dpch_negate) + {18'd0, dpch_negate};
  assign dpch_sum_q = dpch_base_q + chip_term(bracket_q, dpch_negate) + {18'd0, dpch_negate};

  // The pilot is SF256 with code 0, so its bias is the constant 2^4.
  assign pilot_base_i = pilot_first ? 18'd16 : pilot_acc_i;
  assign pilot_base_q = pilot_first ? 18'd16 : pilot_acc_q;

  assign pilot_sum_i = pilot_base_i + 18'(chip_term(bracket_i, code_i)) + {17'd0, code_i};
  assign pilot_sum_q = pilot_base_q + 18'(chip_term(bracket_q, code_i)) + {17'd0, code_i};

  always_ff @(posedge gclk) begin
    if (chip_go) begin
      dpch_acc_i  <= dpch_sum_i;
      dpch_acc_q  <= dpch_sum_q;
      pilot_acc_i <= pilot_sum_i;
      pilot_acc_q <= pilot_sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol normalisation
  // ---------------------------------------------------------------------------
  // y = sat(rnd(8 sum, m), 12) is the biased sum shifted right by m - 3, so
  // 2 x sum is shifted right by m - 2. The pilot shift is fixed at 5.
  logic [2:0] dpch_shift;

  assign dpch_shift = 3'(symbol_log_frame - 4'd2);

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------
  // Nothing is handed off in a gap slot. A DPCH symbol also needs a numbered
  // frame, while a pilot only needs the scrambling code.
  logic dpch_handoff;
  logic pilot_handoff;

  assign dpch_handoff  = chip_go & dpch_last & numbered & !slot_gap;
  assign pilot_handoff = chip_go & pilot_last & !slot_gap;

  always_ff @(posedge gclk) begin
    if (dpch_handoff) begin
      dsym_i        <= scale({dpch_sum_i, 1'b0}, dpch_shift);
      dsym_q        <= scale({dpch_sum_q, 1'b0}, dpch_shift);
      dsym_num      <= symbol_number;
      dsym_tpc      <= in_field;
      dsym_tpc_last <= field_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (pilot_handoff) begin
      psym_i <= scale({{2{pilot_sum_i[17]}}, pilot_sum_i}, 3'd5);
      psym_q <= scale({{2{pilot_sum_q[17]}}, pilot_sum_q}, 3'd5);
    end
  end

  // TPC field identity
  // The slot of the last field end, 15 until the first one after assignment.
  // The TPC unit finds the slot of a weighted symbol from it, because only the
  // last symbol of a field is weighted after that field's end.
  always_ff @(posedge gclk) begin
    if (preload) begin
      tpc_slot <= 4'd15;
    end else if (field_done) begin
      tpc_slot <= slot_index;
    end
  end

  // First symbol number of the frame, which every finger shares for one
  // transmitted frame
  always_ff @(posedge gclk) begin
    if (chip_go && frame_start) begin
      tpc_frame <= number_select;
    end
  end

  // Requests and TPC field pulses
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dreq        <= 1'b0;
      preq        <= 1'b0;
      tpc_end     <= 1'b0;
      tpc_end_gap <= 1'b0;
    end else begin
      dreq        <= assigned & !preload & (dpch_handoff | (dreq & !dgnt));
      preq        <= assigned & !preload & (pilot_handoff | (preq & !pgnt));
      tpc_end     <= field_done;
      tpc_end_gap <= field_done & (slot_gap | !numbered);
    end
  end

endmodule
