// -----------------------------------------------------------------------------
// tpc_unit.sv  TPC soft combining and reliable-down vote
// -----------------------------------------------------------------------------

module tpc_unit #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                               gclk,
  input  logic                               rst_n,
  input  logic [NUM_FINGERS-1:0]             running,
  input  logic [NUM_FINGERS-1:0]             assigned,
  input  logic [NUM_FINGERS-1:0]             tpc_end,
  input  logic [NUM_FINGERS-1:0]             tpc_end_gap,
  input  logic [NUM_FINGERS-1:0][3:0]        tpc_slot,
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

  localparam int CELLS = 6;
  localparam int SETS  = 8;

  // Sixteen fingers with sixteen TPC symbols each (tpc_len 8 in an SF/2
  // frame) at the 17-bit limit of 65,534 reach 16,776,704, so 25 bits never
  // overflow.
  localparam int SUM_WIDTH = 25;

  // One finger's field before the opening: 16 symbols of 65,534 at most
  localparam int EARLY_WIDTH = 21;

  // -----------------------------------------------------------------------------
  // Declarations
  // -----------------------------------------------------------------------------
  logic [NUM_FINGERS-1:0]              running_last;
  logic [NUM_FINGERS-1:0]              alive;
  logic [NUM_FINGERS-1:0]              member;
  logic [NUM_FINGERS-1:0]              member_live;
  logic [NUM_FINGERS-1:0]              joining;
  logic [NUM_FINGERS-1:0]              ended;
  logic [NUM_FINGERS-1:0]              gap;
  logic [NUM_FINGERS-1:0]              delivered;
  logic [NUM_FINGERS-1:0]              finished;
  logic [NUM_FINGERS-1:0]              field_end;
  logic [NUM_FINGERS-1:0]              symbol_hit;
  logic [NUM_FINGERS-1:0]              last_hit;
  logic [NUM_FINGERS-1:0]              eligible;
  logic [NUM_FINGERS-1:0]              slot_new;
  logic [NUM_FINGERS-1:0]              opener;
  logic [NUM_FINGERS-1:0]              symbol_take;
  logic [3:0]                          round_slot;
  logic                                slot_known;
  logic [3:0]                          opener_slot;
  logic [NUM_FINGERS-1:0][2:0]         finger_set;
  logic                                round_open;
  logic                                round_update;
  logic                                opening;
  logic                                closing;
  logic                                command;
  logic                                vote_down;

  logic [17:0]                         round_map;
  logic [17:0]                         map_now;
  logic                                map_held;
  logic [CELLS-1:0][2:0]               cell_set;
  logic [CELLS-1:0]                    held_reliable;
  logic [CELLS-1:0][NUM_FINGERS-1:0]   cell_fingers;
  logic [CELLS-1:0]                    cell_member;
  logic [SETS-1:0][CELLS-1:0]         set_cells;
  logic [SETS-1:0]                     set_member;
  logic [SETS-1:0]                     set_reliable;
  logic [SETS-1:0]                     set_down;

  logic [SETS-1:0][SUM_WIDTH-1:0]      set_sum;
  logic [SETS-1:0]                     sum_load;
  logic                                sum_clear;
  logic                                symbol_add;
  logic [SETS-1:0][NUM_FINGERS-1:0]    set_fingers;
  logic [SETS-1:0]                     set_hit;
  logic [SUM_WIDTH-1:0]                set_pick;
  logic [SUM_WIDTH-1:0]                set_next;

  logic [NUM_FINGERS-1:0]              early_taken;
  logic [NUM_FINGERS-1:0]              early_add;
  logic [NUM_FINGERS-1:0][EARLY_WIDTH-1:0] early_sum;
  logic [NUM_FINGERS-1:0][2:0]         early_set;
  logic [EARLY_WIDTH-1:0]              early_pick;
  logic [EARLY_WIDTH-1:0]              early_next;
  logic [NUM_FINGERS-1:0]              drop_want;
  logic [NUM_FINGERS-1:0]              drop_pick;
  logic [2:0]                          drop_set;
  logic [EARLY_WIDTH-1:0]              drop_sum;
  logic                                drop_take;
  logic                                drop_active;
  logic [SETS-1:0]                     drop_set_hot;
  logic [EARLY_WIDTH-1:0]              drop_value;
  logic                                drop_go;
  logic [SETS-1:0]                     drop_hit;
  logic [SUM_WIDTH-1:0]                drop_base;
  logic [SUM_WIDTH-1:0]                drop_next;

  // -----------------------------------------------------------------------------
  // Set of each cell and finger
  // -----------------------------------------------------------------------------
  // A round takes RLS_MAP with its first symbol, or at its opening when no
  // symbol came before, and holds it to the close. Symbols weighted before the
  // opening then sit in the set that the vote reads, without a sum per cell.
  // The copy loads at every open branch edge while nothing is held, and the
  // map is passed straight through until then, because the branch can be
  // closed when RLS_MAP is written.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      map_held <= 1'b0;
    end else if (sum_clear || symbol_add || opening) begin
      map_held <= !sum_clear;
    end
  end

  always_ff @(posedge gclk) begin
    if (!map_held) begin
      round_map <= rls_map;
    end
  end

  assign map_now = map_held ? round_map : rls_map;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell_set
    assign cell_set[c] = map_now[3*c +: 3];
  end

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      finger_set[f] = '0;
      for (int c = 0; c < CELLS; c++) begin
        finger_set[f] = finger_set[f] | (cell_set[c] & {3{finger_cell[f] == 3'(c)}});
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Round membership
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

  assign alive       = running_last & assigned;
  assign member_live = member & assigned;

  // Slot key
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_slot
    assign slot_new[f] = !slot_known || tpc_slot[f] != round_slot;
  end

  assign opener  = tpc_end & alive & slot_new;
  assign opening = !round_open && |opener;

  // The lowest finger index opens, as in the service order
  always_comb begin
    opener_slot = '0;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (opener[f]) begin
        opener_slot = tpc_slot[f];
      end
    end
  end

  // The key resets to zero, with a flag for no round yet. A reset held low
  // from power-up gives a simulator no falling edge while this branch is
  // gated off, so a nonzero reset value would never load there.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      round_slot <= '0;
      slot_known <= 1'b0;
    end else if (opening) begin
      round_slot <= opener_slot;
      slot_known <= 1'b1;
    end
  end

  assign joining   = opening ? alive : member_live & {NUM_FINGERS{round_open}};
  assign field_end = tpc_end & joining;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_symbol
    assign symbol_hit[f] = tpc_valid_w && tpc_finger == 4'(f);
  end

  // A symbol counts only with the slot of the round that its field end will
  // meet. The finger's slot is held from the first symbol of a field to the
  // first of the next, so symbols still in the weighting pipeline carry it.
  assign eligible    = round_open ? member_live & ~slot_new : alive & slot_new;
  assign symbol_take = symbol_hit & eligible;

  // The last symbol always follows its field end, so a stale one that meets
  // the round before its member has ended is not taken as delivered.
  assign last_hit = symbol_hit & joining & ended & {NUM_FINGERS{tpc_last}};
  assign finished = ~member_live | (ended & (gap | delivered));
  assign closing  = round_open && &finished && !(|drop_want) && !drop_active;
  assign command  = |(member_live & ended & ~gap);

  assign round_update = opening || round_open;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      round_open <= 1'b0;
      member     <= '0;
      ended      <= '0;
      gap        <= '0;
      delivered  <= '0;
    end else if (round_update) begin
      round_open <= !closing;
      member     <= closing ? '0 : joining;
      ended      <= closing ? '0 : ended | field_end;
      gap        <= closing ? '0 : gap | (field_end & tpc_end_gap);
      delivered  <= closing ? '0 : delivered | last_hit;
    end
  end

  always_ff @(posedge gclk) begin
    if (opening) begin
      held_reliable <= reliable;
    end
  end

  // -----------------------------------------------------------------------------
  // Set sums
  // -----------------------------------------------------------------------------
  // Symbols that arrive before the round opens belong to it, so running
  // fingers of a new slot add while no round is open. The sums are cleared
  // when a round closes and when no finger is left running. The set of the
  // symbol is selected one-hot from the finger hit, because the finger number
  // arrives late from the weighting unit.
  assign symbol_add = |symbol_take;

  always_comb begin
    set_pick = '0;
    for (int s = 0; s < SETS; s++) begin
      set_pick = set_pick | (set_sum[s] & {SUM_WIDTH{set_hit[s]}});
    end
  end

  assign sum_clear = closing || !(|running_last);
  assign set_next  = set_pick + SUM_WIDTH'($signed(tpc_sum));

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
      assign set_fingers[s][f] = finger_set[f] == 3'(s);
    end

    assign set_hit[s]  = |(symbol_hit & set_fingers[s]);
    assign drop_hit[s] = drop_go && drop_set_hot[s];
    assign sum_load[s] = sum_clear || (symbol_add && set_hit[s]) || drop_hit[s];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        set_sum[s] <= '0;
      end else if (sum_load[s]) begin
        set_sum[s] <= sum_clear ? '0 : drop_hit[s] ? drop_next : set_next;
      end
    end

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
      assign set_cells[s][c] = cell_set[c] == 3'(s);
    end

    assign set_down[s]     = !set_sum[s][SUM_WIDTH-1] && |set_sum[s];
    assign set_member[s]   = |(cell_member & set_cells[s]);
    assign set_reliable[s] = |(held_reliable & set_cells[s]);
  end

  // -----------------------------------------------------------------------------
  // Symbols of fingers that leave before the opening
  // -----------------------------------------------------------------------------
  // A finger that adds TPC symbols before its round opens and is unassigned
  // before the opening is not a member, so its symbols are taken back out of
  // their set. Each such finger keeps its own sum and the set it went to until
  // the opening. One finger at a time is copied to the drop register, and the
  // subtraction follows in a later cycle without a weighted symbol, so neither
  // step shares a cycle with the unassignment or a symbol. The round does not
  // close while a drop waits.
  assign early_add = symbol_take & {NUM_FINGERS{!round_open}};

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
    drop_set = '0;
    drop_sum = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      drop_set = drop_set | (early_set[f] & {3{drop_pick[f]}});
      drop_sum = drop_sum | (early_sum[f] & {EARLY_WIDTH{drop_pick[f]}});
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
    end else if (sum_clear || drop_go) begin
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
    end
  end

  assign drop_go = drop_active && !tpc_valid_w;

  always_comb begin
    drop_base = '0;
    for (int s = 0; s < SETS; s++) begin
      drop_base = drop_base | (set_sum[s] & {SUM_WIDTH{drop_set_hot[s]}});
    end
  end

  assign drop_next = drop_base - SUM_WIDTH'($signed(drop_value));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_taken <= '0;
    end else if (sum_clear) begin
      early_taken <= '0;
    end else begin
      early_taken <= (early_taken | early_add) & ~(alive & {NUM_FINGERS{opening}})
                     & ~(drop_pick & {NUM_FINGERS{drop_take}});
    end
  end

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_early
    always_ff @(posedge gclk) begin
      if (early_add[f]) begin
        early_sum[f] <= early_next;
        early_set[f] <= finger_set[f];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Vote
  // -----------------------------------------------------------------------------
  for (genvar c = 0; c < CELLS; c++) begin : g_cell_member
    for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
      assign cell_fingers[c][f] = finger_cell[f] == 3'(c);
    end

    assign cell_member[c] = |(member_live & cell_fingers[c]);
  end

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
  // running flag that differs from running_last, or a round member that has
  // been unassigned. Each is acted on in the cycle it is seen, so these terms
  // join the enable directly. The round close and the clear of the sums come
  // one cycle later under work_seen, and tpc_valid opens the branch once more
  // to drop the command.
  logic work;
  logic work_seen;

  assign work = (|tpc_end) || tpc_valid_w || (|(running ^ running_last)) || (|(member & ~assigned))
                || (|drop_want) || drop_active;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      work_seen <= 1'b0;
    end else begin
      work_seen <= work;
    end
  end

  assign gate_en = work || work_seen || tpc_valid;

endmodule
