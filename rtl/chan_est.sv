// -----------------------------------------------------------------------------
// chan_est.sv  Pilot filter, cell signal and interference
// -----------------------------------------------------------------------------

module chan_est #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                               gclk,
  input  logic                               rst_n,
  input  logic [NUM_FINGERS-1:0]             preq,
  input  logic [NUM_FINGERS-1:0][11:0]       psym_i,
  input  logic [NUM_FINGERS-1:0][11:0]       psym_q,
  input  logic [NUM_FINGERS-1:0][2:0]        finger_cell,
  input  logic [NUM_FINGERS-1:0]             assigned,
  input  logic [NUM_FINGERS-1:0]             dreq,
  input  logic [2:0]                         est_k,
  input  logic [7:0]                         sir_thresh,
  input  logic                               config_written,
  output logic [NUM_FINGERS-1:0]             pgnt,
  output logic [NUM_FINGERS-1:0][12:0]       est_i,
  output logic [NUM_FINGERS-1:0][12:0]       est_q,
  output logic [5:0]                         reliable,
  output logic [5:0][19:0]                   sir_s,
  output logic [5:0][19:0]                   sir_i,
  output logic                               gate_en
);

  localparam int CELLS = 6;

  // Adding 2,176 before the shift by 8 gives rnd(x, 8) + 8, which folds the
  // rounding offset of the later rnd(x - S_c, 4) into this adder.
  localparam int POWER_OFFSET = 2176;

  // -----------------------------------------------------------------------------
  // Declarations
  // -----------------------------------------------------------------------------
  logic [NUM_FINGERS-1:0]              grant;
  logic                                grant_any;
  logic [NUM_FINGERS-1:0]              assigned_last;
  logic [NUM_FINGERS-1:0]              assign_rise;
  logic [NUM_FINGERS-1:0]              clear_pending;
  logic                                clear_done;
  logic                                clear_load;
  logic [NUM_FINGERS-1:0]              filter_write;
  logic [NUM_FINGERS-1:0]              filter_load;
  logic [NUM_FINGERS-1:0][12:0]        filter_i;
  logic [NUM_FINGERS-1:0][12:0]        filter_q;
  logic signed [12:0]                  filter_data_i;
  logic signed [12:0]                  filter_data_q;
  logic [NUM_FINGERS-1:0]              publish_pending;
  logic [NUM_FINGERS-1:0]              publish;
  logic                                gate_next;
  logic                                pilot_busy;
  logic                                waiting;
  logic                                assign_change;

  logic [11:0]                         pick_i;
  logic [11:0]                         pick_q;
  logic [3:0]                          pick_finger;
  logic [2:0]                          pick_cell;

  logic                                pilot_valid;
  logic signed [11:0]                  pilot_i;
  logic signed [11:0]                  pilot_q;
  logic [3:0]                          pilot_finger;
  logic [2:0]                          pilot_cell;
  logic signed [12:0]                  raw_i;
  logic signed [12:0]                  raw_q;
  logic signed [12:0]                  prior_pick_i;
  logic signed [12:0]                  prior_pick_q;

  logic                                error_valid;
  logic signed [13:0]                  error_i;
  logic signed [13:0]                  error_q;
  logic signed [12:0]                  prior_i;
  logic signed [12:0]                  prior_q;
  logic [3:0]                          error_finger;
  logic [2:0]                          error_cell;
  logic signed [14:0]                  half_step;
  logic signed [12:0]                  step_i;
  logic signed [12:0]                  step_q;
  logic signed [12:0]                  update_i;
  logic signed [12:0]                  update_q;
  logic [38:0]                         error_square_i;
  logic [38:0]                         error_square_q;

  logic                                power_valid;
  logic signed [12:0]                  fresh_i;
  logic signed [12:0]                  fresh_q;
  logic [24:0]                         power_low_i;
  logic [24:0]                         power_low_q;
  logic [13:0]                         power_high_i;
  logic [13:0]                         power_high_q;
  logic [2:0]                          power_cell;
  logic [34:0]                         fresh_square_i;
  logic [34:0]                         fresh_square_q;

  logic                                square_valid;
  logic [22:0]                         square_low_i;
  logic [22:0]                         square_low_q;
  logic [11:0]                         square_high_i;
  logic [11:0]                         square_high_q;
  logic [18:0]                         square_interference;
  logic [2:0]                          square_cell;
  logic [26:0]                         square_total;
  logic [26:0]                         interference_total;

  logic                                level_valid;
  logic [16:0]                         level_signal;
  logic [18:0]                         level_interference;
  logic [2:0]                          level_cell;

  logic [CELLS-1:0][16:0]              cell_signal;
  logic [CELLS-1:0][18:0]              cell_interference;
  logic [CELLS-1:0]                    cell_write;
  logic [16:0]                         signal_old;
  logic [18:0]                         interference_old;
  logic signed [17:0]                  signal_diff;
  logic signed [19:0]                  interference_diff;
  logic [16:0]                         signal_new;
  logic [18:0]                         interference_new;

  logic                                written_valid;
  logic [7:0]                          thresh_seen;
  logic                                thresh_change;
  logic [CELLS-1:0]                    stale;
  logic [CELLS-1:0]                    stale_next;
  logic [CELLS-1:0]                    stale_next_first;
  logic                                stale_load;
  logic [CELLS-1:0]                    check_pick;
  logic [CELLS-1:0]                    check_pick_next;
  logic                                check_load;
  logic                                check_go;
  logic [16:0]                         check_signal;
  logic [18:0]                         check_interference;
  logic [27:0]                         check_margin;
  logic                                check_reliable;

  // -----------------------------------------------------------------------------
  // Square
  // -----------------------------------------------------------------------------
  // Returns x^2 as {high, low}, with x^2 = high * 4,096 + low. Each square is
  // formed from the one's complement m = x ^ sign, because x^2 = m^2 + sign *
  // (2m + 1) needs no carry chain in front of the adder tree. The cross
  // products of bits 5 and up form the high part, which is zero below bit 12,
  // so each part is a tree of seven rows. For every 13-bit x the low part
  // stays below 2^23 and the high part below 2^24.
  function automatic logic [34:0] square(
    input logic signed [12:0] value
  );
    logic [11:0] mag;
    logic [24:0] low;
    logic [24:0] high;

    mag = 12'(value ^ {13{value[12]}});

    low  = 25'({mag, 1'b1}) & {25{value[12]}};
    high = '0;
    for (int b = 0; b < 12; b++) begin
      low = low + (25'(mag[b]) << (2 * b));
    end
    for (int b = 0; b < 5; b++) begin
      low = low + ((25'(mag >> (b + 1)) & {25{mag[b]}}) << (2 * b + 2));
    end
    for (int b = 5; b < 12; b++) begin
      high = high + ((25'(mag >> (b + 1)) & {25{mag[b]}}) << (2 * b + 2));
    end
    return {high[23:12], low[22:0]};
  endfunction

  // Same split for a 14-bit error. The low part stays below 2^25 and the high
  // part below 2^26.
  function automatic logic [38:0] error_square(
    input logic signed [13:0] value
  );
    logic [12:0] mag;
    logic [26:0] low;
    logic [26:0] high;

    mag = 13'(value ^ {14{value[13]}});

    low  = 27'({mag, 1'b1}) & {27{value[13]}};
    high = '0;
    for (int b = 0; b < 13; b++) begin
      low = low + (27'(mag[b]) << (2 * b));
    end
    for (int b = 0; b < 5; b++) begin
      low = low + ((27'(mag >> (b + 1)) & {27{mag[b]}}) << (2 * b + 2));
    end
    for (int b = 5; b < 13; b++) begin
      high = high + ((27'(mag >> (b + 1)) & {27{mag[b]}}) << (2 * b + 2));
    end
    return {high[25:12], low[24:0]};
  endfunction

  // -----------------------------------------------------------------------------
  // Pilot arbitration
  // -----------------------------------------------------------------------------
  // Grants wait for pilot_busy, the branch enable of the cycle before, so the
  // pilot path keeps its one cycle of notice.
  age_arbiter #(
    .WIDTH (NUM_FINGERS)
  ) u_arbiter (
    .clk      (gclk),
    .rst_n    (rst_n),
    .request  (preq),
    .eligible (assigned & {NUM_FINGERS{pilot_busy}}),
    .take     (grant_any),
    .grant    (grant),
    .any      (grant_any),
    .waiting  (waiting)
  );

  assign pgnt = grant;

  always_comb begin
    pick_i      = '0;
    pick_q      = '0;
    pick_finger = '0;
    pick_cell   = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      pick_i      = pick_i | (psym_i[f] & {12{grant[f]}});
      pick_q      = pick_q | (psym_q[f] & {12{grant[f]}});
      pick_finger = pick_finger | (4'(f) & {4{grant[f]}});
      pick_cell   = pick_cell | (finger_cell[f] & {3{grant[f]}});
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= grant_any;
    end
  end

  always_ff @(posedge gclk) begin
    if (grant_any) begin
      pilot_i      <= pick_i;
      pilot_q      <= pick_q;
      pilot_finger <= pick_finger;
      pilot_cell   <= pick_cell;
    end
  end

  // -----------------------------------------------------------------------------
  // Raw estimate and error
  // -----------------------------------------------------------------------------
  assign raw_i = 13'(pilot_i) + 13'(pilot_q);
  assign raw_q = 13'(pilot_q) - 13'(pilot_i);

  always_comb begin
    prior_pick_i = '0;
    prior_pick_q = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      prior_pick_i = prior_pick_i | (filter_i[f] & {13{pilot_finger == 4'(f)}});
      prior_pick_q = prior_pick_q | (filter_q[f] & {13{pilot_finger == 4'(f)}});
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= pilot_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (pilot_valid) begin
      error_i      <= 14'(raw_i) - 14'(prior_pick_i);
      error_q      <= 14'(raw_q) - 14'(prior_pick_q);
      prior_i      <= prior_pick_i;
      prior_q      <= prior_pick_q;
      error_finger <= pilot_finger;
      error_cell   <= pilot_cell;
    end
  end

  // -----------------------------------------------------------------------------
  // Filter update and interference
  // -----------------------------------------------------------------------------
  // The filter never leaves the range of the raw estimate, because rnd(e, K)
  // lies between 0 and e, so the 13-bit sum cannot wrap.
  assign half_step = (15'sd1 <<< est_k) >>> 1;
  assign step_i    = 13'((15'(error_i) + half_step) >>> est_k);
  assign step_q    = 13'((15'(error_q) + half_step) >>> est_k);
  assign update_i  = prior_i + step_i;
  assign update_q  = prior_q + step_q;

  // The interference squares are registered as partial sums like the signal
  // squares, because the whole sum did not fit the cycle.
  assign error_square_i = error_square(error_i);
  assign error_square_q = error_square(error_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid  <= 1'b0;
      square_valid <= 1'b0;
      level_valid  <= 1'b0;
    end else begin
      power_valid  <= error_valid;
      square_valid <= power_valid;
      level_valid  <= square_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (error_valid) begin
      fresh_i      <= update_i;
      fresh_q      <= update_q;
      power_low_i  <= error_square_i[24:0];
      power_low_q  <= error_square_q[24:0];
      power_high_i <= error_square_i[38:25];
      power_high_q <= error_square_q[38:25];
      power_cell   <= error_cell;
    end
  end

  // -----------------------------------------------------------------------------
  // Filter state and published estimate
  // -----------------------------------------------------------------------------
  // Assignment clears the filter in the first branch clock cycle without a
  // filter write, and the cleared value is then published like an update. The
  // weighting unit reads a copy that changes only while the finger has no
  // DPCH symbol waiting, so a symbol is weighted with exactly the pilots that
  // completed before it.
  assign assign_change = |(assigned ^ assigned_last);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      assigned_last <= '0;
    end else if (assign_change) begin
      assigned_last <= assigned;
    end
  end

  assign assign_rise = assigned & ~assigned_last;
  assign clear_done  = pilot_busy && !error_valid;
  assign clear_load  = |assign_rise || (|clear_pending && clear_done);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else if (clear_load) begin
      clear_pending <= assign_rise | (clear_pending & ~{NUM_FINGERS{clear_done}});
    end
  end

  assign filter_data_i = update_i & {13{error_valid}};
  assign filter_data_q = update_q & {13{error_valid}};

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    assign filter_write[f] = error_valid && error_finger == 4'(f);
    assign filter_load[f]  = filter_write[f] || (clear_pending[f] && clear_done);
    assign publish[f]      = publish_pending[f] && !dreq[f];

    always_ff @(posedge gclk) begin
      if (filter_load[f]) begin
        filter_i[f] <= filter_data_i;
        filter_q[f] <= filter_data_q;
      end
    end

    always_ff @(posedge gclk) begin
      if (publish[f]) begin
        est_i[f] <= filter_i[f];
        est_q[f] <= filter_q[f];
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        publish_pending[f] <= 1'b0;
      end else if (filter_load[f] || publish[f]) begin
        publish_pending[f] <= filter_load[f];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Signal
  // -----------------------------------------------------------------------------
  // The squares are registered as partial sums before they are added, because
  // one tree for both did not fit the cycle. The interference is summed in the
  // same cycle, and the cell follows one cycle behind the estimate.
  assign fresh_square_i = square(fresh_i);
  assign fresh_square_q = square(fresh_q);

  always_ff @(posedge gclk) begin
    if (power_valid) begin
      square_low_i        <= fresh_square_i[22:0];
      square_low_q        <= fresh_square_q[22:0];
      square_high_i       <= fresh_square_i[34:23];
      square_high_q       <= fresh_square_q[34:23];
      square_interference <= interference_total[26:8];
      square_cell         <= power_cell;
    end
  end

  // The interference stays below 523,760 and the signal below 130,944 with
  // 12-bit pilots, hence 19 and 17 bits.
  assign interference_total = 27'(power_low_i)
                            + 27'(power_low_q)
                            + (27'(power_high_i) << 12)
                            + (27'(power_high_q) << 12)
                            + 27'(POWER_OFFSET);

  assign square_total = 27'(square_low_i)
                      + 27'(square_low_q)
                      + (27'(square_high_i) << 12)
                      + (27'(square_high_q) << 12)
                      + 27'(POWER_OFFSET);

  always_ff @(posedge gclk) begin
    if (square_valid) begin
      level_signal       <= square_total[24:8];
      level_interference <= square_interference;
      level_cell         <= square_cell;
    end
  end

  // -----------------------------------------------------------------------------
  // Cell update
  // -----------------------------------------------------------------------------
  // Read, filter and write back in one cycle, so pilots of one cell in
  // consecutive cycles need no forwarding.
  always_comb begin
    signal_old       = '0;
    interference_old = '0;
    for (int c = 0; c < CELLS; c++) begin
      signal_old       = signal_old | (cell_signal[c] & {17{level_cell == 3'(c)}});
      interference_old = interference_old | (cell_interference[c] & {19{level_cell == 3'(c)}});
    end
  end

  assign signal_diff       = 18'(level_signal) - 18'(signal_old);
  assign interference_diff = 20'(level_interference) - 20'(interference_old);
  assign signal_new        = signal_old + 17'(signal_diff >>> 4);
  assign interference_new  = interference_old + 19'(interference_diff >>> 4);

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    assign cell_write[c] = level_valid && level_cell == 3'(c);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        cell_signal[c]       <= '0;
        cell_interference[c] <= '0;
      end else if (cell_write[c]) begin
        cell_signal[c]       <= signal_new;
        cell_interference[c] <= interference_new;
      end
    end

    assign sir_s[c] = 20'(cell_signal[c]);
    assign sir_i[c] = 20'(cell_interference[c]);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= level_valid;
    end
  end

  // -----------------------------------------------------------------------------
  // Reliable flags
  // -----------------------------------------------------------------------------
  // A written cell is checked in the next cycle. A change of the threshold
  // marks every cell stale, and stale cells are checked one per cycle in
  // cycles without a written cell. The cell to check is registered from the
  // next written cell and the next stale set, so the margin adder starts at a
  // register.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_seen <= '0;
    end else if (thresh_change) begin
      thresh_seen <= sir_thresh;
    end
  end

  assign thresh_change = sir_thresh != thresh_seen;
  assign check_go      = written_valid || |stale;
  assign stale_load    = thresh_change || (|stale && pilot_busy);

  always_comb begin
    if (!stale_load) begin
      stale_next = stale;
    end else if (thresh_change) begin
      stale_next = '1;
    end else begin
      stale_next = stale & ~check_pick;
    end
  end

  assign stale_next_first = stale_next & ~(stale_next - 6'd1);

  for (genvar c = 0; c < CELLS; c++) begin : g_check
    assign check_pick_next[c] = level_valid ? level_cell == 3'(c) : stale_next_first[c];
  end

  assign check_load = level_valid || written_valid || stale_load;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (stale_load) begin
      stale <= stale_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_pick <= '0;
    end else if (check_load) begin
      check_pick <= check_pick_next;
    end
  end

  always_comb begin
    check_signal       = '0;
    check_interference = '0;
    for (int c = 0; c < CELLS; c++) begin
      check_signal       = check_signal | (cell_signal[c] & {17{check_pick[c]}});
      check_interference = check_interference | (cell_interference[c] & {19{check_pick[c]}});
    end
  end

  // 16 x S_c - T x I_c in one adder tree, so the flag is its sign
  always_comb begin
    check_margin = 28'({check_signal, 4'b0000});
    for (int b = 0; b < 8; b++) begin
      check_margin = check_margin - ((28'(check_interference) & {28{sir_thresh[b]}}) << b);
    end
  end

  // Reliable needs S_c above zero
  assign check_reliable = !check_margin[27] && |check_signal;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reliable <= '0;
    end else if (check_go && pilot_busy) begin
      reliable <= (reliable & ~check_pick) | (check_pick & {CELLS{check_reliable}});
    end
  end

  // -----------------------------------------------------------------------------
  // Branch clock enable
  // -----------------------------------------------------------------------------
  assign gate_next = |(preq & assigned)
                  || pilot_valid
                  || error_valid
                  || power_valid
                  || square_valid
                  || level_valid
                  || written_valid
                  || |clear_pending
                  || |publish_pending
                  || |stale;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_busy <= 1'b0;
    end else begin
      pilot_busy <= gate_next;
    end
  end

  // Requests and the arbiter queue load their registers in the cycle they are
  // seen, and assignment and threshold changes in the cycle after the write,
  // so they join the enable directly. A clear or stale mark set that way must
  // also keep pilot_busy moving.
  assign gate_en = pilot_busy || (|preq) || waiting || config_written || (|clear_pending) || (|stale);

endmodule
