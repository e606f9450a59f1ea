// -----------------------------------------------------------------------------
// tpc_unit.sv  TPC soft combining and reliable-down vote
// -----------------------------------------------------------------------------

module tpc_unit #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                               gclk,
  input  logic                               rst_n,
  input  logic                               run,
  input  logic                               ref_frame,
  input  logic [NUM_FINGERS-1:0]             running,
  input  logic [NUM_FINGERS-1:0]             assigned,
  input  logic [NUM_FINGERS-1:0]             tpc_end,
  input  logic [NUM_FINGERS-1:0]             tpc_end_gap,
  input  logic [NUM_FINGERS-1:0][3:0]        tpc_slot,
  input  logic [NUM_FINGERS-1:0][9:0]        tpc_frame,
  input  logic [NUM_FINGERS-1:0][2:0]        finger_cell,
  input  logic                               tpc_valid_w,
  input  logic [3:0]                         tpc_finger,
  input  logic [16:0]                        tpc_sum,
  input  logic                               tpc_last,
  input  logic [17:0]                        rls_map,
  input  logic [5:0]                         reliable,
  output logic                               tpc_valid,
  output logic                               tpc_down,
  output logic                               gate_en
);

  localparam int CELLS  = 6;
  localparam int SETS   = 8;
  localparam int ROUNDS = 2;

  localparam logic [3:0] LAST_SLOT = 4'd14;

  // Sixteen fingers with sixteen TPC symbols each (tpc_len 8 in an SF/2
  // frame) at the 17-bit limit of 65,534 reach 16,776,704, so 25 bits never
  // overflow.
  localparam int SUM_WIDTH = 25;

  // One finger's field before the opening: 16 symbols of 65,534 at most
  localparam int EARLY_WIDTH = 21;

  // A finger's slot reads 15 from its assignment to its first field end, and
  // its first field is then of slot 0.
  function automatic logic [3:0] slot_after(input logic [3:0] slot);
    return (slot >= LAST_SLOT) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] slot_before(input logic [3:0] slot);
    return (slot == 4'd0) ? LAST_SLOT : slot - 4'd1;
  endfunction

  // -----------------------------------------------------------------------------
  // Declarations
  // -----------------------------------------------------------------------------
  logic [NUM_FINGERS-1:0]                      running_last;
  logic [NUM_FINGERS-1:0]                      alive;
  logic [NUM_FINGERS-1:0]                      field_hit;
  logic [NUM_FINGERS-1:0]                      symbol_hit;
  logic [NUM_FINGERS-1:0]                      symbol_alive;
  logic [NUM_FINGERS-1:0][3:0]                 next_slot;
  logic [NUM_FINGERS-1:0][3:0]                 symbol_slot;
  logic                                        run_seen;
  logic                                        run_rise;
  logic                                        aged;
  logic                                        forget;
  logic                                        all_gone;

  logic [ROUNDS-1:0]                           round_open;
  logic [ROUNDS-1:0][3:0]                      round_slot;
  logic [ROUNDS-1:0]                           round_known;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          member;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          member_live;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          ended;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          gap;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          delivered;
  logic [ROUNDS-1:0][CELLS-1:0]                held_reliable;
  logic [ROUNDS-1:0]                           pending;
  logic [ROUNDS-1:0]                           in_flight;
  logic [ROUNDS-1:0]                           remembered;
  logic [ROUNDS-1:0]                           free;
  logic                                        newest_round;
  logic                                        newest_next;
  logic                                        newest_known;
  logic [3:0]                                  newest_slot;
  logic [9:0]                                  newest_frame;
  logic                                        other_same;
  logic                                        other_same_next;
  logic [9:0]                                  open_frame_newest;
  logic [NUM_FINGERS-1:0]                      frame_now;

  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          end_match;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_match;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          frame_match;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          end_open;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          end_pending;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          end_old;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_open;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_pending;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_old;
  logic [NUM_FINGERS-1:0]                      end_older;
  logic [NUM_FINGERS-1:0]                      symbol_older;
  logic [NUM_FINGERS-1:0]                      end_new;
  logic [NUM_FINGERS-1:0]                      symbol_new;

  logic                                        new_symbol;
  logic [3:0]                                  new_symbol_slot;
  logic [NUM_FINGERS-1:0]                      end_below;
  logic [NUM_FINGERS-1:0]                      end_above;
  logic [3:0]                                  low_end_slot;
  logic [3:0]                                  high_end_slot;
  logic                                        first_any;
  logic [3:0]                                  first_slot;
  logic [NUM_FINGERS-1:0]                      first_ends;
  logic [3:0]                                  second_slot;
  logic                                        second_any;
  logic [NUM_FINGERS-1:0]                      second_ends;
  logic                                        first_ok;
  logic                                        first_round;
  logic                                        second_ok;
  logic [ROUNDS-1:0]                           take_first;
  logic [ROUNDS-1:0]                           take_second;
  logic [ROUNDS-1:0]                           allocating;
  logic [ROUNDS-1:0][3:0]                      allocate_slot;

  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          opener;
  logic [ROUNDS-1:0]                           opening;
  logic [ROUNDS-1:0][3:0]                      open_slot;
  logic [ROUNDS-1:0][9:0]                      open_frame;
  logic [ROUNDS-1:0]                           open_same;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          member_init;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          joining;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          field_end;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          last_hit;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          finished;
  logic [ROUNDS-1:0]                           ready;
  logic [ROUNDS-1:0]                           slot_before_other;
  logic [ROUNDS-1:0]                           round_closing;
  logic [ROUNDS-1:0]                           round_command;
  logic [ROUNDS-1:0]                           round_update;

  logic [ROUNDS-1:0][17:0]                     round_map;
  logic [ROUNDS-1:0][17:0]                     map_now;
  logic [ROUNDS-1:0]                           map_held;
  logic [ROUNDS-1:0][CELLS-1:0][2:0]           cell_set;
  logic [CELLS-1:0][NUM_FINGERS-1:0]           cell_fingers;
  logic [CELLS-1:0]                            symbol_cell;
  logic [ROUNDS-1:0][2:0]                      symbol_set;
  logic [ROUNDS-1:0][CELLS-1:0]                cell_member;
  logic [ROUNDS-1:0][SETS-1:0][CELLS-1:0]      set_cells;
  logic [ROUNDS-1:0][SETS-1:0]                 round_set_member;
  logic [ROUNDS-1:0][SETS-1:0]                 round_set_reliable;
  logic [ROUNDS-1:0][SETS-1:0]                 round_set_down;

  logic [ROUNDS-1:0][SETS-1:0][SUM_WIDTH-1:0]  set_sum;
  logic [ROUNDS-1:0][SETS-1:0]                 sum_load;
  logic [ROUNDS-1:0]                           sum_clear;
  logic [ROUNDS-1:0]                           release_round;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_member;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_early;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          symbol_take;
  logic [ROUNDS-1:0]                           symbol_add;
  logic [ROUNDS-1:0][SETS-1:0]                 set_hit;
  logic [ROUNDS-1:0][SETS-1:0]                 set_take;
  logic [ROUNDS-1:0][SUM_WIDTH-1:0]            set_pick;
  logic [SUM_WIDTH-1:0]                        addend;
  logic [ROUNDS-1:0][SUM_WIDTH-1:0]            set_next;

  logic [NUM_FINGERS-1:0]                      early_taken;
  logic [NUM_FINGERS-1:0]                      early_round;
  logic [NUM_FINGERS-1:0]                      early_add;
  logic [NUM_FINGERS-1:0]                      early_target;
  logic [NUM_FINGERS-1:0]                      early_opening;
  logic [ROUNDS-1:0][NUM_FINGERS-1:0]          early_in;
  logic [NUM_FINGERS-1:0][EARLY_WIDTH-1:0]     early_sum;
  logic [NUM_FINGERS-1:0][2:0]                 early_set;
  logic [EARLY_WIDTH-1:0]                      early_pick;
  logic [EARLY_WIDTH-1:0]                      early_next;
  logic [NUM_FINGERS-1:0]                      drop_want;
  logic [NUM_FINGERS-1:0]                      drop_pick;
  logic [2:0]                                  drop_set;
  logic [EARLY_WIDTH-1:0]                      drop_sum;
  logic                                        drop_from;
  logic                                        drop_take;
  logic                                        drop_active;
  logic                                        drop_round;
  logic [SETS-1:0]                             drop_set_hot;
  logic [EARLY_WIDTH-1:0]                      drop_value;
  logic                                        drop_go;
  logic [ROUNDS-1:0]                           drop_hold;
  logic [ROUNDS-1:0][SETS-1:0]                 drop_hit;

  logic                                        closing;
  logic                                        closing_second;
  logic                                        command;
  logic [SETS-1:0]                             set_down;
  logic [SETS-1:0]                             set_member;
  logic [SETS-1:0]                             set_reliable;
  logic                                        vote_down;

  // -----------------------------------------------------------------------------
  // Fingers
  // -----------------------------------------------------------------------------
  // A finger counts as running when it ran in the previous cycle and is still
  // assigned, so a round never takes in a finger whose DPCH frame starts in
  // its opening cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running_last <= '0;
    end else if (|(running ^ running_last)) begin
      running_last <= running;
    end
  end

  assign alive    = running_last & assigned;
  assign all_gone = !(|running_last);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger_slot
    assign symbol_hit[f] = tpc_valid_w && tpc_finger == 4'(f);
  end

  assign field_hit    = tpc_end & alive;
  assign symbol_alive = symbol_hit & alive;

  // tpc_slot is the slot of the finger's last field end. The last symbol of
  // a field is weighted after that field end, and every other symbol before
  // it, so each symbol finds its own slot there.
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_next_slot
    assign next_slot[f]   = slot_after(tpc_slot[f]);
    assign symbol_slot[f] = tpc_last ? tpc_slot[f] : next_slot[f];
  end

  // Symbol numbers restart with run, so the slots of past rounds are
  // forgotten when it is set.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else if (run != run_seen) begin
      run_seen <= run;
    end
  end

  assign run_rise = run && !run_seen;

  // Slot names repeat, after eight frames at SF4, so the slots of past rounds
  // are also forgotten at the second reference frame start after the newest
  // opening. No field end of an answered slot comes that late.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= 1'b0;
    end else if ((|opening) || ref_frame) begin
      aged <= !(|opening);
    end
  end

  assign forget = ref_frame && aged;

  // -----------------------------------------------------------------------------
  // Slot matching
  // -----------------------------------------------------------------------------
  // A round in flight is matched by slot number alone, since only two
  // neighbouring slots are ever in flight. A closed round is also matched by
  // the first symbol number of its frame, so that slot 0 of a later frame is
  // told from the same slot. Only the newest round's frame is kept, with a
  // flag for the other round being of the same frame. A field of the other
  // round's slot in a third frame cannot come within the timing rule, so it
  // is taken as of another frame.
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_frame_now
    assign frame_now[f] = tpc_frame[f] == newest_frame;
  end

  for (genvar r = 0; r < ROUNDS; r++) begin : g_match
    assign early_in[r]   = early_taken & (r == 1 ? early_round : ~early_round);
    assign pending[r]    = !round_open[r] && |early_in[r];
    assign in_flight[r]  = round_open[r] || pending[r];
    assign remembered[r] = round_known[r] && !in_flight[r];
    assign free[r]       = !in_flight[r] && !map_held[r] && !drop_hold[r];

    for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
      assign end_match[r][f]    = tpc_slot[f] == round_slot[r];
      assign symbol_match[r][f] = symbol_slot[f] == round_slot[r];
      assign frame_match[r][f]  = frame_now[f] && (newest_round == 1'(r) || other_same);
    end

    assign end_open[r]       = field_hit & end_match[r] & {NUM_FINGERS{round_open[r]}};
    assign end_pending[r]    = field_hit & end_match[r] & {NUM_FINGERS{pending[r]}};
    assign end_old[r]        = field_hit & end_match[r] & frame_match[r] & {NUM_FINGERS{remembered[r]}};
    assign symbol_open[r]    = symbol_hit & symbol_match[r] & {NUM_FINGERS{round_open[r]}};
    assign symbol_pending[r] = symbol_alive & symbol_match[r] & {NUM_FINGERS{pending[r]}};
    assign symbol_old[r]     = symbol_hit & symbol_match[r] & frame_match[r] & {NUM_FINGERS{remembered[r]}};
  end

  // A slot before that of the newest round in the same frame is past as
  // well, also when it is no longer one of the two slots remembered.
  assign newest_known = newest_round ? round_known[1] : round_known[0];
  assign newest_slot  = newest_round ? round_slot[1] : round_slot[0];
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_older
    assign end_older[f]    = newest_known && frame_now[f] && tpc_slot[f] < newest_slot;
    assign symbol_older[f] = newest_known && frame_now[f] && symbol_slot[f] < newest_slot;
  end

  // A field end in a gap, or of a frame that the finger could not number,
  // opens no round, so an unnumbered frame leaves no slot behind.
  assign end_new    = field_hit & ~tpc_end_gap
                      & ~(end_open[0] | end_open[1] | end_pending[0] | end_pending[1]
                          | end_old[0] | end_old[1] | end_older);
  assign symbol_new = symbol_alive & ~(symbol_open[0] | symbol_open[1] | symbol_pending[0]
                                       | symbol_pending[1] | symbol_old[0] | symbol_old[1] | symbol_older);

  // -----------------------------------------------------------------------------
  // New slots
  // -----------------------------------------------------------------------------
  // Up to two slots without a round can start on one edge, a weighted symbol
  // first and then field ends by finger index. Each takes a free round, the
  // one opened longer ago first, so that the other keeps the newest slot.
  assign new_symbol = |symbol_new;

  always_comb begin
    new_symbol_slot = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      new_symbol_slot = new_symbol_slot | (symbol_slot[f] & {4{symbol_new[f]}});
    end
  end

  // The lowest finger index opens, as in the service order. With at most two
  // slots on one edge, the second is found from the highest finger index,
  // beside the first instead of after it.
  always_comb begin
    end_below = '0;
    end_above = '0;
    for (int f = 1; f < NUM_FINGERS; f++) begin
      end_below[f] = end_below[f-1] | end_new[f-1];
    end
    for (int f = NUM_FINGERS - 2; f >= 0; f--) begin
      end_above[f] = end_above[f+1] | end_new[f+1];
    end
  end

  always_comb begin
    low_end_slot  = '0;
    high_end_slot = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      low_end_slot  = low_end_slot | (tpc_slot[f] & {4{end_new[f] && !end_below[f]}});
      high_end_slot = high_end_slot | (tpc_slot[f] & {4{end_new[f] && !end_above[f]}});
    end
  end

  assign first_any   = new_symbol || |end_new;
  assign first_slot  = new_symbol ? new_symbol_slot : low_end_slot;
  assign second_slot = (new_symbol && low_end_slot != new_symbol_slot) ? low_end_slot : high_end_slot;
  assign second_any  = |end_new && second_slot != first_slot;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_new_ends
    assign first_ends[f]  = end_new[f] && tpc_slot[f] == first_slot;
    assign second_ends[f] = end_new[f] && tpc_slot[f] == second_slot && second_any;
  end
  assign first_ok    = first_any && |free;
  assign first_round = (&free) ? !newest_round : free[1];
  assign second_ok   = second_any && (&free);

  for (genvar r = 0; r < ROUNDS; r++) begin : g_take
    assign take_first[r]    = first_ok && first_round == 1'(r);
    assign take_second[r]   = second_ok && first_round != 1'(r);
    assign allocating[r]    = take_first[r] || take_second[r];
    assign allocate_slot[r] = take_first[r] ? first_slot : second_slot;
  end

  // Newest round opened; of two that open together, the later slot
  assign newest_next = opening[1] && (!opening[0] || open_slot[1] == slot_after(open_slot[0]));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      newest_round <= 1'b0;
    end else if (|opening) begin
      newest_round <= newest_next;
    end
  end

  // The round that was newest keeps its frame in other_same. When both open
  // on one edge the flag is left clear, since the older slot is then also
  // covered as a slot before the newest one in its frame, or lies in the
  // frame before.
  assign open_frame_newest = newest_next ? open_frame[1] : open_frame[0];

  always_comb begin
    if (&opening) begin
      other_same_next = 1'b0;
    end else if (newest_round != newest_next) begin
      other_same_next = |open_same;
    end else begin
      other_same_next = other_same && |open_same;
    end
  end

  always_ff @(posedge gclk) begin
    if (|opening) begin
      newest_frame <= open_frame_newest;
      other_same   <= other_same_next;
    end
  end

  // -----------------------------------------------------------------------------
  // Opening and membership
  // -----------------------------------------------------------------------------
  // The fingers of a round of slot s are the running fingers whose next field
  // end is of slot s, or of the slot before when they lag, and those that end
  // slot s at the opening. A finger whose frame started in slot s of the
  // others waits for slot 0 and stays out.
  for (genvar r = 0; r < ROUNDS; r++) begin : g_open
    assign opener[r]    = (end_pending[r] & ~tpc_end_gap) | (first_ends & {NUM_FINGERS{take_first[r]}})
                          | (second_ends & {NUM_FINGERS{take_second[r]}});
    assign opening[r]   = |opener[r];
    assign open_slot[r] = pending[r] ? round_slot[r] : allocate_slot[r];

    // The fingers that open one round end the same slot, so they carry the
    // same frame number.
    always_comb begin
      open_frame[r] = '0;
      for (int f = 0; f < NUM_FINGERS; f++) begin
        open_frame[r] = open_frame[r] | (tpc_frame[f] & {10{opener[r][f]}});
      end
    end

    assign open_same[r] = |(opener[r] & frame_now);

    for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
      assign member_init[r][f] = opener[r][f]
                                 || (alive[f] && (next_slot[f] == open_slot[r]
                                                  || next_slot[f] == slot_before(open_slot[r])));
    end

    assign member_live[r] = member[r] & assigned;
    assign joining[r]     = opening[r] ? member_init[r] : member_live[r] & {NUM_FINGERS{round_open[r]}};
    assign field_end[r]   = opening[r] ? opener[r] : end_open[r] & member_live[r];

    // The last symbol always follows its field end, so a stale one that meets
    // the round before its member has ended is not taken as delivered.
    assign last_hit[r] = symbol_hit & symbol_match[r] & member_live[r] & ended[r] & {NUM_FINGERS{tpc_last}};
    assign finished[r] = ~member_live[r] | (ended[r] & (gap[r] | delivered[r]));
    assign ready[r]    = round_open[r] && &finished[r] && !drop_hold[r];
    assign round_command[r]  = |(member_live[r] & ended[r] & ~gap[r]);

    assign round_update[r] = opening[r] || round_open[r];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        round_open[r] <= 1'b0;
        member[r]     <= '0;
        ended[r]      <= '0;
        gap[r]        <= '0;
        delivered[r]  <= '0;
      end else if (round_update[r]) begin
        round_open[r] <= !round_closing[r];
        member[r]     <= round_closing[r] ? '0 : joining[r];
        ended[r]      <= round_closing[r] ? '0 : ended[r] | field_end[r];
        gap[r]        <= round_closing[r] ? '0 : gap[r] | (field_end[r] & tpc_end_gap);
        delivered[r]  <= round_closing[r] ? '0 : delivered[r] | last_hit[r];
      end
    end

    always_ff @(posedge gclk) begin
      if (allocating[r]) begin
        round_slot[r] <= allocate_slot[r];
      end
    end

    always_ff @(posedge gclk) begin
      if (opening[r]) begin
        held_reliable[r] <= reliable;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        round_known[r] <= 1'b0;
      end else if (run_rise || forget || allocating[r] || opening[r]) begin
        round_known[r] <= !run_rise && opening[r];
      end
    end
  end

  // Commands leave in slot order. A round that is ready while the round of
  // the slot before is open waits for it, and a tie goes to round 0.
  assign slot_before_other[0] = round_slot[1] == slot_after(round_slot[0]);
  assign slot_before_other[1] = round_slot[0] == slot_after(round_slot[1]);

  assign round_closing[0] = ready[0] && !(round_open[1] && slot_before_other[1]);
  assign round_closing[1] = ready[1] && !(round_open[0] && slot_before_other[0]) && !round_closing[0];

  // -----------------------------------------------------------------------------
  // Set of each cell and finger
  // -----------------------------------------------------------------------------
  // A round takes RLS_MAP with its first symbol, or at its opening when no
  // symbol came before, and holds it to the close. Symbols weighted before the
  // opening then sit in the set that the vote reads, without a sum per cell.
  // The copy loads at every open branch edge while nothing is held, and the
  // map is passed straight through until then, because the branch can be
  // closed when RLS_MAP is written.
  for (genvar r = 0; r < ROUNDS; r++) begin : g_map
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        map_held[r] <= 1'b0;
      end else if (sum_clear[r] || symbol_add[r] || opening[r]) begin
        map_held[r] <= !sum_clear[r];
      end
    end

    always_ff @(posedge gclk) begin
      if (!map_held[r]) begin
        round_map[r] <= rls_map;
      end
    end

    assign map_now[r] = map_held[r] ? round_map[r] : rls_map;

    for (genvar c = 0; c < CELLS; c++) begin : g_cell_set
      assign cell_set[r][c] = map_now[r][3*c +: 3];
    end

    always_comb begin
      symbol_set[r] = '0;
      for (int c = 0; c < CELLS; c++) begin
        symbol_set[r] = symbol_set[r] | (cell_set[r][c] & {3{symbol_cell[c]}});
      end
    end
  end

  // The cell of the weighted symbol, one-hot from the finger hit
  for (genvar c = 0; c < CELLS; c++) begin : g_cell_fingers
    for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
      assign cell_fingers[c][f] = finger_cell[f] == 3'(c);
    end

    assign symbol_cell[c] = |(symbol_hit & cell_fingers[c]);
  end

  // -----------------------------------------------------------------------------
  // Set sums
  // -----------------------------------------------------------------------------
  // A symbol goes to the open round of its slot when its finger is one of the
  // round's fingers, and otherwise, from a running finger, to the round of
  // its slot that has not opened yet. The sums are cleared when a round closes
  // and when a round that never opened loses its last finger. The set of the
  // symbol is selected one-hot from its cell, because the finger number
  // arrives late from the weighting unit. A drop waits for a cycle without a
  // symbol, so it shares the set pick and the adder of its round.
  assign addend = drop_go ? -SUM_WIDTH'($signed(drop_value)) : SUM_WIDTH'($signed(tpc_sum));

  for (genvar r = 0; r < ROUNDS; r++) begin : g_sum
    assign symbol_member[r] = symbol_open[r] & member_live[r];
    assign symbol_early[r]  = symbol_pending[r] | (symbol_new & {NUM_FINGERS{first_round == 1'(r) && |free}});
    assign symbol_take[r]   = symbol_member[r] | symbol_early[r];
    assign symbol_add[r]    = |symbol_take[r];

    assign release_round[r] = map_held[r] && !in_flight[r] && !drop_hold[r];
    assign sum_clear[r]     = round_closing[r] || release_round[r];

    always_comb begin
      set_pick[r] = '0;
      for (int s = 0; s < SETS; s++) begin
        set_pick[r] = set_pick[r] | (set_sum[r][s] & {SUM_WIDTH{set_take[r][s]}});
      end
    end

    assign set_next[r] = set_pick[r] + addend;

    for (genvar s = 0; s < SETS; s++) begin : g_set
      assign set_hit[r][s]  = |(symbol_cell & set_cells[r][s]);
      assign drop_hit[r][s] = drop_go && drop_round == 1'(r) && drop_set_hot[s];
      assign set_take[r][s] = set_hit[r][s] || drop_hit[r][s];
      assign sum_load[r][s] = sum_clear[r] || (symbol_add[r] && set_hit[r][s]) || drop_hit[r][s];

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          set_sum[r][s] <= '0;
        end else if (sum_load[r][s]) begin
          set_sum[r][s] <= sum_clear[r] ? '0 : set_next[r];
        end
      end

      for (genvar c = 0; c < CELLS; c++) begin : g_cell
        assign set_cells[r][s][c] = cell_set[r][c] == 3'(s);
      end

      assign round_set_down[r][s]     = !set_sum[r][s][SUM_WIDTH-1] && |set_sum[r][s];
      assign round_set_member[r][s]   = |(cell_member[r] & set_cells[r][s]);
      assign round_set_reliable[r][s] = |(held_reliable[r] & set_cells[r][s]);
    end
  end

  // -----------------------------------------------------------------------------
  // Symbols of fingers that leave before the opening
  // -----------------------------------------------------------------------------
  // A finger that adds TPC symbols before its round opens and is unassigned
  // before the opening is not a member, so its symbols are taken back out of
  // their set. Each such finger keeps its own sum, its set and its round until
  // the opening. One finger at a time is copied to the drop register, and the
  // subtraction follows in a later cycle without a weighted symbol, so neither
  // step shares a cycle with the unassignment or a symbol. The round does not
  // close, and a round that never opened is not released, while a drop for it
  // waits.
  assign early_add    = symbol_early[0] | symbol_early[1];
  assign early_target = (early_add & symbol_early[1]) | (~early_add & early_round);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_early_opening
    assign early_opening[f] = early_target[f] ? opening[1] : opening[0];
  end

  always_comb begin
    early_pick = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      early_pick = early_pick | (early_sum[f] & {EARLY_WIDTH{early_taken[f] && symbol_hit[f]}});
    end
  end

  assign early_next = early_pick + EARLY_WIDTH'($signed(tpc_sum));
  assign drop_want  = early_taken & ~alive;
  assign drop_take  = |drop_want && !drop_active;

  // Lowest finger first
  always_comb begin
    drop_pick = '0;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (drop_want[f]) begin
        drop_pick    = '0;
        drop_pick[f] = 1'b1;
      end
    end
  end

  always_comb begin
    drop_set  = '0;
    drop_sum  = '0;
    drop_from = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      drop_set  = drop_set | (early_set[f] & {3{drop_pick[f]}});
      drop_sum  = drop_sum | (early_sum[f] & {EARLY_WIDTH{drop_pick[f]}});
      drop_from = drop_from | (early_round[f] & drop_pick[f]);
    end
  end

  for (genvar r = 0; r < ROUNDS; r++) begin : g_drop_hold
    assign drop_hold[r] = |(drop_want & early_in[r]) || (drop_active && drop_round == 1'(r));
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
    end else if (all_gone || drop_go) begin
      drop_active <= 1'b0;
    end else if (drop_take) begin
      drop_active <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (drop_take) begin
      for (int s = 0; s < SETS; s++) begin
        drop_set_hot[s] <= drop_set == 3'(s);
      end
      drop_value <= drop_sum;
      drop_round <= drop_from;
    end
  end

  assign drop_go = drop_active && !tpc_valid_w;


  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_taken <= '0;
    end else if (all_gone) begin
      early_taken <= '0;
    end else begin
      early_taken <= (early_taken | early_add) & ~(alive & early_opening)
                     & ~(drop_pick & {NUM_FINGERS{drop_take}});
    end
  end

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_early
    always_ff @(posedge gclk) begin
      if (early_add[f]) begin
        early_sum[f]   <= early_next;
        early_set[f]   <= symbol_early[1][f] ? symbol_set[1] : symbol_set[0];
        early_round[f] <= symbol_early[1][f];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Vote
  // -----------------------------------------------------------------------------
  for (genvar r = 0; r < ROUNDS; r++) begin : g_vote
    for (genvar c = 0; c < CELLS; c++) begin : g_cell
      assign cell_member[r][c] = |(member_live[r] & cell_fingers[c]);
    end
  end

  // At most one round closes in a cycle
  assign closing        = |round_closing;
  assign closing_second = round_closing[1];
  assign command        = closing_second ? round_command[1] : round_command[0];
  assign set_down       = closing_second ? round_set_down[1] : round_set_down[0];
  assign set_member     = closing_second ? round_set_member[1] : round_set_member[0];
  assign set_reliable   = closing_second ? round_set_reliable[1] : round_set_reliable[0];

  assign vote_down = |(set_down & set_member & set_reliable);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_valid <= 1'b0;
      tpc_down  <= 1'b0;
    end else if (closing || tpc_valid) begin
      tpc_valid <= closing && command;
      tpc_down  <= closing && command && vote_down;
    end
  end

  // -----------------------------------------------------------------------------
  // Branch clock enable
  // -----------------------------------------------------------------------------
  // The unit changes state only with a TPC field end, a weighted TPC symbol, a
  // running flag that differs from running_last, a round member that has been
  // unassigned, a change of run, a drop or release that waits, or a reference
  // frame start while a slot is remembered. Each is
  // acted on in the cycle it is seen, so these terms join the enable directly.
  // The round close comes one cycle later under work_seen, and tpc_valid opens
  // the branch once more to drop the command or to close a round that waited
  // for the round of the slot before.
  logic work;
  logic work_seen;

  assign work = (|tpc_end) || tpc_valid_w || (|(running ^ running_last))
                || (|((member[0] | member[1]) & ~assigned)) || (run != run_seen)
                || (|drop_want) || drop_active || (|release_round)
                || (ref_frame && |round_known);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      work_seen <= 1'b0;
    end else begin
      work_seen <= work;
    end
  end

  assign gate_en = work || work_seen || tpc_valid;

endmodule
