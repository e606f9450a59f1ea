// -----------------------------------------------------------------------------
// ref_timer.sv  Reference half-chip, DPCH and read timelines
// -----------------------------------------------------------------------------

module ref_timer (
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             smp_valid,
  input  logic             smp_frame,
  input  logic             run,
  input  logic             stop_toggle,
  input  logic [2:0]       sf_log,
  input  logic [7:0]       t_ref,
  input  logic [11:0]      deskew,
  input  logic             cm_enable,
  input  logic [2:0]       cm_length,
  input  logic [2:0]       cm_repeat,
  input  logic [7:0][15:0] cm_pattern,
  output logic [16:0]      hc,
  output logic             ref_first_half,
  output logic             ref_num_valid,
  output logic             ref_after_stop,
  output logic [9:0]       ref_last_num,
  output logic [9:0]       ref_next_num,
  output logic [15:0]      ref_last_cm,
  output logic [15:0]      ref_next_cm,
  output logic             rd_sym_end,
  output logic [9:0]       rd_sym_num,
  output logic             ref_frame,
  output logic             rd_gap,
  output logic             rd_jump,
  output logic             rd_jump_ahead,
  output logic             rd_jump_all,
  output logic             gate_en
);

  // ---------------------------------------------------------------------------
  // Frame constants
  // ---------------------------------------------------------------------------
  localparam logic [16:0] LAST_HALF_CHIP  = 17'd76799;
  localparam logic [16:0] FULL_FRAME      = 17'd76800;
  localparam logic [16:0] HALF_FRAME      = 17'd38400;
  localparam logic [16:0] FRAME_CHIPS     = 17'd38400;
  localparam logic [12:0] LAST_SLOT_HALF  = 13'd5119;
  localparam logic [3:0]  LAST_SLOT       = 4'd14;

  // log2 of the symbol length in chips; SF/2 only applies from SF8 upward
  function automatic logic [3:0] symbol_log(input logic [2:0] sf, input logic sf2);
    return {1'b0, sf} + 4'd2 - {3'b000, sf2 & (sf != 3'd0)};
  endfunction

  // ---------------------------------------------------------------------------
  // Stop at the next sample
  // ---------------------------------------------------------------------------
  // A stop that ends before the next sample still stops the timelines there,
  // because two CTRL writes back to back leave run low for only 12 or 13
  // cycles. The fingers that take the sample after it as their chip see the
  // stop through ref_after_stop.
  logic stop_seen;
  logic run_now;
  logic sample_stopped;

  assign run_now = run & (stop_toggle == stop_seen);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen      <= 1'b0;
      sample_stopped <= 1'b1;
      ref_after_stop <= 1'b1;
    end else if (smp_valid) begin
      stop_seen      <= stop_toggle;
      sample_stopped <= !run_now;
      ref_after_stop <= sample_stopped;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference counters, one step per sample
  // ---------------------------------------------------------------------------
  // These registers describe the sample held in rx_front. They load in the
  // cycle of smp_valid, so fingers see them together with the sample.
  logic [16:0] ref_pos;
  logic [2:0]  cm_index;
  logic        last_valid;

  logic [16:0] hc_next;
  logic        ref_start;
  logic        frame_start;
  logic [16:0] ref_pos_next;
  logic [16:0] ref_phase;
  logic [17:0] hc_phase_sum;
  logic [16:0] hc_ref_pos;
  logic        first_half_next;
  logic        last_valid_next;
  logic [14:0] frame_symbols;
  logic [2:0]  cm_index_step;
  logic [2:0]  cm_index_next;
  logic [15:0] next_cm_next;

  assign hc_next = (smp_frame | (hc == LAST_HALF_CHIP)) ? 17'd0 : hc + 17'd1;

  // Reference DPCH frame start at hc = 512 x T_ref
  assign ref_start       = hc_next == {t_ref, 9'd0};
  assign frame_start     = ref_start | (ref_pos == LAST_HALF_CHIP);
  assign ref_phase       = FULL_FRAME - {t_ref, 9'd0};

  // Reference count that hc gives, (hc - 512 T_ref) mod 76,800
  assign hc_phase_sum = {1'b0, hc_next} + {1'b0, ref_phase};
  assign hc_ref_pos   = (hc_phase_sum >= {1'b0, FULL_FRAME}) ? 17'(hc_phase_sum - {1'b0, FULL_FRAME})
                                                              : hc_phase_sum[16:0];

  // The count follows hc until the first reference frame start after run is
  // set, and again at every hc frame start. A core reset restarts hc without
  // rx_frame, and T_ref is written after it, so a finger that starts just
  // ahead of the first reference frame must still see the second half and
  // load next_num. With T_ref = 0 the reference frame start takes priority.
  always_comb begin
    if (frame_start) begin
      ref_pos_next = 17'd0;
    end else if (!last_valid || hc_next == 17'd0) begin
      ref_pos_next = hc_ref_pos;
    end else begin
      ref_pos_next = ref_pos + 17'd1;
    end
  end

  assign first_half_next = ref_pos_next < HALF_FRAME;

  // Symbols in the frame that starts now
  assign frame_symbols = 15'(FRAME_CHIPS >> symbol_log(sf_log, ref_next_cm[15]));

  // Compressed-mode pattern sequence
  assign cm_index_step = (cm_index == cm_length) ? cm_repeat : cm_index + 3'd1;

  always_comb begin
    if (!run_now || !cm_enable) begin
      cm_index_next = 3'd0;
    end else if (frame_start) begin
      cm_index_next = cm_index_step;
    end else begin
      cm_index_next = cm_index;
    end
  end

  assign next_cm_next    = (run_now && cm_enable) ? cm_pattern[cm_index_next] : 16'h0000;
  assign last_valid_next = run_now & (last_valid | frame_start);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hc             <= 17'd0;
      ref_pos        <= 17'd0;
      ref_first_half <= 1'b1;
      cm_index       <= 3'd0;
      ref_next_cm    <= 16'h0000;
      last_valid     <= 1'b0;
      ref_num_valid  <= 1'b0;
    end else if (smp_valid) begin
      hc             <= hc_next;
      ref_pos        <= ref_pos_next;
      ref_first_half <= first_half_next;
      cm_index       <= cm_index_next;
      ref_next_cm    <= next_cm_next;
      last_valid     <= last_valid_next;
      ref_num_valid  <= run_now & (last_valid_next | !first_half_next);
    end
  end

  // Symbol numbers and flags at each reference frame start
  // The numbers are kept modulo 32,768, so that a jump of the read timeline
  // is measured whole. The fingers and the banks take the low ten bits.
  logic [14:0] ref_last_count;
  logic [14:0] ref_next_count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_last_count <= 15'd0;
      ref_next_count <= 15'd0;
      ref_last_cm    <= 16'h0000;
    end else if (smp_valid && !run_now) begin
      ref_next_count <= 15'd0;
      ref_last_cm    <= 16'h0000;
    end else if (smp_valid && frame_start) begin
      ref_last_count <= ref_next_count;
      ref_next_count <= ref_next_count + frame_symbols;
      ref_last_cm    <= ref_next_cm;
    end
  end

  assign ref_last_num = ref_last_count[9:0];
  assign ref_next_num = ref_next_count[9:0];

  // ---------------------------------------------------------------------------
  // Read timeline, D chips behind the reference
  // ---------------------------------------------------------------------------
  // The read timeline steps in the cycle after each sample, for the sample
  // whose reference counters are now valid.
  logic [12:0] rd_pos;
  logic [3:0]  rd_slot;
  logic [15:0] rd_cm;
  logic [14:0] rd_num;
  logic        rd_valid;

  logic        rd_start;
  logic        rd_slot_wrap;
  logic [12:0] rd_pos_next;
  logic [3:0]  rd_slot_next;
  logic [15:0] rd_cm_next;
  logic        rd_valid_next;
  logic [14:0] rd_num_now;
  logic [8:0]  rd_mask;
  logic        rd_end;
  logic        read_step;
  logic [14:0] jump_size;
  logic        jump;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= 1'b0;
    end else begin
      read_step <= smp_valid & (run_now | rd_valid);
    end
  end

  assign rd_start     = ref_pos == {4'd0, deskew, 1'b0};
  assign rd_slot_wrap = rd_pos == LAST_SLOT_HALF;
  assign rd_pos_next  = (rd_start || rd_slot_wrap) ? 13'd0 : rd_pos + 13'd1;

  always_comb begin
    if (rd_start) begin
      rd_slot_next = 4'd0;
    end else if (rd_slot_wrap) begin
      rd_slot_next = (rd_slot == LAST_SLOT) ? 4'd0 : rd_slot + 4'd1;
    end else begin
      rd_slot_next = rd_slot;
    end
  end

  assign rd_cm_next    = rd_start ? ref_last_cm : rd_cm;
  assign rd_num_now    = rd_start ? ref_last_count : rd_num;
  // The read step comes a cycle after its sample, when stop_seen has already
  // caught up, so it takes the stop from sample_stopped.
  assign rd_valid_next = run_now & !sample_stopped & (rd_start ? last_valid : rd_valid);
  assign rd_mask       = 9'((10'd1 << symbol_log(sf_log, rd_cm_next[15])) - 10'd1);

  // A symbol ends on the first half-chip of its last chip
  assign rd_end = rd_valid_next & !rd_pos_next[0] & (&(rd_pos_next[9:1] | ~rd_mask));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (read_step) begin
      rd_valid <= rd_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_step) begin
      rd_pos  <= rd_pos_next;
      rd_slot <= rd_slot_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_step && rd_start) begin
      rd_cm <= ref_last_cm;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_step && (rd_start || rd_end)) begin
      rd_num <= rd_end ? rd_num_now + 15'd1 : rd_num_now;
    end
  end

  // Jump at a frame start of a running read timeline
  // rd_num is the number that the count would give next. A jump hands the
  // combiner m - 1 on rd_sym_num, the new last read.
  assign jump_size = ref_last_count - rd_num;
  assign jump      = rd_start & rd_valid & rd_valid_next & (jump_size != 15'd0);

  always_ff @(posedge gclk) begin
    if (read_step && (rd_end || jump)) begin
      rd_sym_num <= rd_end ? rd_num_now[9:0] : rd_num_now[9:0] - 10'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_step && rd_end) begin
      rd_gap <= rd_cm_next[rd_slot_next];
    end
  end

  always_ff @(posedge gclk) begin
    if (read_step && jump) begin
      rd_jump_ahead <= !jump_size[14];
      rd_jump_all   <= jump_size[13:9] != {5{jump_size[14]}};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_sym_end <= 1'b0;
      rd_jump    <= 1'b0;
    end else begin
      rd_sym_end <= read_step & rd_end;
      rd_jump    <= read_step & jump;
    end
  end

  // Reference frame start of a run, for the TPC unit
  // The read step of its sample follows one cycle later and drops it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_frame <= 1'b0;
    end else begin
      ref_frame <= smp_valid & run_now & frame_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch enable
  // ---------------------------------------------------------------------------
  // The branch opens for the sample, for the read step after it, and once
  // more to drop rd_sym_end or rd_jump.
  assign gate_en = smp_valid | read_step | rd_sym_end | rd_jump;

endmodule
