// -----------------------------------------------------------------------------
// weight_unit.sv  Weighting, arbitration and bank read-modify-write
// -----------------------------------------------------------------------------

module weight_unit #(
  parameter int NUM_FINGERS = 12
) (
  input  logic                         gclk,
  input  logic                         slot_gclk,
  input  logic                         rst_n,
  input  logic [NUM_FINGERS-1:0]       dreq,
  input  logic [NUM_FINGERS-1:0][11:0] dsym_i,
  input  logic [NUM_FINGERS-1:0][11:0] dsym_q,
  input  logic [NUM_FINGERS-1:0][9:0]  dsym_num,
  input  logic [NUM_FINGERS-1:0]       dsym_tpc,
  input  logic [NUM_FINGERS-1:0]       dsym_tpc_last,
  input  logic [NUM_FINGERS-1:0][2:0]  finger_cell,
  input  logic [NUM_FINGERS-1:0]       assigned,
  input  logic [NUM_FINGERS-1:0][12:0] est_i,
  input  logic [NUM_FINGERS-1:0][12:0] est_q,
  input  logic [3:0]                   weight_shift,
  input  logic [5:0]                   bank_ready,
  input  logic                         rd_sym_end,
  input  logic [9:0]                   last_read,
  output logic [NUM_FINGERS-1:0]       dgnt,
  output logic [5:0]                   acc_valid,
  output logic [8:0]                   acc_addr,
  output logic [31:0]                  acc_value,
  output logic                         drop,
  output logic                         tpc_valid_w,
  output logic [3:0]                   tpc_finger,
  output logic [16:0]                  tpc_sum,
  output logic                         tpc_last,
  output logic                         gate_en,
  output logic                         slot_gate_en
);

  // -----------------------------------------------------------------------------
  // Bank schedule
  // -----------------------------------------------------------------------------
  // A grant in cycle g reads its bank at edge g + 4 and writes it at g + 6.
  // The combiner reads every bank at edge P + 8 and clears at P + 9 after
  // rd_sym_end in cycle P, so grants that need a bank are held off in cycles
  // P + 2 to P + 5. A bank granted in either of the two cycles before is busy.
  // Each grant is decided in the cycle before, so the decision looks at the
  // hold-off and the busy banks of the next cycle.
  logic [3:0]             slot_pipe;
  logic                   slot_block_next;
  logic [5:0]             ready_seen;
  logic [5:0]             bank_busy_next;
  logic [NUM_FINGERS-1:0] request;
  logic [NUM_FINGERS-1:0] contender;
  logic [NUM_FINGERS-1:0] eligible_next;
  logic [NUM_FINGERS-1:0] grant_next;
  logic                   grant_any_next;
  logic                   waiting;

  logic [NUM_FINGERS-1:0] grant_hold;
  logic                   grant_any;
  logic [NUM_FINGERS-1:0] grant;
  logic [5:0]             grant_bank;
  logic                   op_valid;
  logic [5:0]             op_bank;
  logic                   prod_valid;
  logic [5:0]             prod_bank;

  // The hold-off pipe has a gate of its own, so that the combiner slot does
  // not open the whole unit when no symbol waits.
  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pipe <= '0;
    end else begin
      slot_pipe <= {slot_pipe[2:0], rd_sym_end};
    end
  end

  assign slot_gate_en = rd_sym_end || (|slot_pipe);

  // A grant writes its bank only if the bank was also ready when the grant
  // was decided, because only then was the bank checked against the schedule.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else if (ready_seen != bank_ready) begin
      ready_seen <= bank_ready;
    end
  end

  assign slot_block_next = |slot_pipe;
  assign bank_busy_next  = grant_bank | ({6{op_valid}} & op_bank);

  // -----------------------------------------------------------------------------
  // Arbitration
  // -----------------------------------------------------------------------------
  // A symbol whose bank is inactive, being swept or stopped takes no bank
  // cycle, so it is granted at once and only its TPC copy goes on.
  logic [NUM_FINGERS-1:0][5:0] cell_select;
  logic [NUM_FINGERS-1:0][5:0] finger_bank;
  logic [NUM_FINGERS-1:0][5:0] grant_finger_bank;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_eligible
    assign cell_select[f]       = 6'(7'd1 << finger_cell[f]);
    assign finger_bank[f]       = cell_select[f] & bank_ready;
    assign grant_finger_bank[f] = finger_bank[f] & ready_seen;
    assign eligible_next[f]     = !(|finger_bank[f])
                                  || (!slot_block_next && !(|(finger_bank[f] & bank_busy_next)));
  end

  // The finger granted in this cycle still requests until the next, so it is
  // kept out of the arbiter. A symbol that it hands off in this cycle then
  // enters the queue in the cycle its request rises, with its true age.
  assign request   = dreq & assigned;
  assign contender = request & ~grant_hold;

  age_arbiter #(
    .WIDTH (NUM_FINGERS)
  ) u_arbiter (
    .clk      (gclk),
    .rst_n    (rst_n),
    .request  (contender),
    .eligible (eligible_next),
    .take     (grant_any_next),
    .grant    (grant_next),
    .any      (grant_any_next),
    .waiting  (waiting)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      grant_hold <= '0;
      grant_any  <= 1'b0;
    end else if (grant_any_next || grant_any) begin
      grant_hold <= grant_next;
      grant_any  <= grant_any_next;
    end
  end

  // A finger unassigned since the decision has dropped its request, so its
  // grant is withdrawn here.
  assign grant = grant_hold & request;
  assign dgnt  = grant;

  // -----------------------------------------------------------------------------
  // Operand capture with isolation
  // -----------------------------------------------------------------------------
  logic [11:0] select_y_i;
  logic [11:0] select_y_q;
  logic [12:0] select_h_i;
  logic [12:0] select_h_q;
  logic [9:0]  select_num;
  logic        select_tpc;
  logic        select_tpc_last;
  logic [3:0]  select_finger;

  always_comb begin
    select_y_i      = '0;
    select_y_q      = '0;
    select_h_i      = '0;
    select_h_q      = '0;
    select_num      = '0;
    grant_bank      = '0;
    select_tpc      = 1'b0;
    select_tpc_last = 1'b0;
    select_finger   = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      select_y_i      = select_y_i      | ({12{grant[f]}} & dsym_i[f]);
      select_y_q      = select_y_q      | ({12{grant[f]}} & dsym_q[f]);
      select_h_i      = select_h_i      | ({13{grant[f]}} & est_i[f]);
      select_h_q      = select_h_q      | ({13{grant[f]}} & est_q[f]);
      select_num      = select_num      | ({10{grant[f]}} & dsym_num[f]);
      grant_bank      = grant_bank      | ({6{grant_hold[f]}} & grant_finger_bank[f]);
      select_tpc      = select_tpc      | (grant[f] & dsym_tpc[f]);
      select_tpc_last = select_tpc_last | (grant[f] & dsym_tpc_last[f]);
      select_finger   = select_finger   | ({4{grant[f]}} & 4'(f));
    end
  end

  logic signed [11:0] op_y_i;
  logic signed [11:0] op_y_q;
  logic signed [12:0] op_h_i;
  logic signed [12:0] op_y_sum;
  logic signed [13:0] op_h_sum;
  logic signed [13:0] op_h_diff;
  logic [9:0]         op_num;
  logic               op_tpc;
  logic               op_tpc_last;
  logic [3:0]         op_finger;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (grant_any || op_valid) begin
      op_valid <= |grant;
    end
  end

  // Loaded once more after the last grant, so the multiplier inputs rest at
  // zero. The sums feed the three-multiplier form of the complex product.
  always_ff @(posedge gclk) begin
    if (grant_any || op_valid) begin
      op_y_i    <= select_y_i;
      op_y_q    <= select_y_q;
      op_h_i    <= select_h_i;
      op_y_sum  <= 13'(signed'(select_y_i)) + 13'(signed'(select_y_q));
      op_h_sum  <= 14'(signed'(select_h_i)) + 14'(signed'(select_h_q));
      op_h_diff <= 14'(signed'(select_h_q)) - 14'(signed'(select_h_i));
      op_bank   <= grant_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (grant_any) begin
      op_num      <= select_num;
      op_tpc      <= select_tpc;
      op_tpc_last <= select_tpc_last;
      op_finger   <= select_finger;
    end
  end

  // -----------------------------------------------------------------------------
  // Products
  // -----------------------------------------------------------------------------
  logic signed [25:0] prod_sum;
  logic signed [25:0] prod_i;
  logic signed [25:0] prod_q;
  logic [9:0]         prod_num;
  logic               prod_tpc;
  logic               prod_tpc_last;
  logic [3:0]         prod_finger;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else if (op_valid || prod_valid) begin
      prod_valid <= op_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_valid) begin
      prod_sum      <= op_h_i * op_y_sum;
      prod_i        <= op_y_i * op_h_sum;
      prod_q        <= op_y_q * op_h_diff;
      prod_bank     <= op_bank;
      prod_num      <= op_num;
      prod_tpc      <= op_tpc;
      prod_tpc_last <= op_tpc_last;
      prod_finger   <= op_finger;
    end
  end

  // -----------------------------------------------------------------------------
  // Rounding, saturation and deskew window
  // -----------------------------------------------------------------------------
  // Each sum is reduced in carry-save form and finished in a Kogge-Stone adder,
  // and saturation is decided on the unshifted sum beside the shifter. The
  // default carry chains leave no room for the shift and clamp in the period.
  localparam int SUM_WIDTH = 26;

  function automatic logic [2*SUM_WIDTH-1:0] carry_save(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c,
    input logic                 carry_in
  );
    logic [SUM_WIDTH-2:0] majority;

    majority = (SUM_WIDTH-1)'((a & b) | (a & c) | (b & c));
    return {a ^ b ^ c, majority, carry_in};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] fast_add(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b
  );
    logic [SUM_WIDTH-1:0] carry_gen;
    logic [SUM_WIDTH-1:0] carry_prop;
    logic [SUM_WIDTH-1:0] gen_next;
    logic [SUM_WIDTH-1:0] prop_next;

    carry_gen  = a & b;
    carry_prop = a ^ b;
    for (int span = 1; span < SUM_WIDTH; span = span * 2) begin
      gen_next  = carry_gen;
      prop_next = carry_prop;
      for (int k = span; k < SUM_WIDTH; k++) begin
        gen_next[k]  = carry_gen[k] | (carry_prop[k] & carry_gen[k-span]);
        prop_next[k] = carry_prop[k] & carry_prop[k-span];
      end
      carry_gen  = gen_next;
      carry_prop = prop_next;
    end
    return a ^ b ^ {carry_gen[SUM_WIDTH-2:0], 1'b0};
  endfunction

  logic [SUM_WIDTH-1:0]      round_bit;
  logic [SUM_WIDTH-1:0]      upper_mask;
  logic [1:0][SUM_WIDTH-1:0] first_term;
  logic [1:0][SUM_WIDTH-1:0] second_term;
  logic [1:0]                carry_in;
  logic [1:0][15:0]          weighted;
  logic [9:0]                window_offset;
  logic                      in_window;

  assign round_bit  = (weight_shift == 4'd0) ? '0 : SUM_WIDTH'(1) << (weight_shift - 4'd1);
  assign upper_mask = ~SUM_WIDTH'((32'd1 << (weight_shift + 5'd15)) - 32'd1);

  // I is y_i h_i + y_q h_q = prod_sum + prod_q, and Q is y_q h_i - y_i h_q =
  // prod_sum - prod_i, with the negation finished by the carry in. Both hold
  // exactly in 26 bits, because the true sums fit.
  assign first_term[1]  = SUM_WIDTH'(prod_sum);
  assign second_term[1] = SUM_WIDTH'(prod_q);
  assign carry_in[1]    = 1'b0;
  assign first_term[0]  = SUM_WIDTH'(prod_sum);
  assign second_term[0] = ~SUM_WIDTH'(prod_i);
  assign carry_in[0]    = 1'b1;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [SUM_WIDTH-1:0] save_sum;
    logic [SUM_WIDTH-1:0] save_carry;
    logic [SUM_WIDTH-1:0] total;
    logic [15:0]          scaled;
    logic                 above;
    logic                 below;

    assign {save_sum, save_carry} = carry_save(first_term[c], second_term[c], round_bit, carry_in[c]);

    assign total       = fast_add(save_sum, save_carry);
    assign scaled      = 16'(signed'(total) >>> weight_shift);
    assign above       = !total[SUM_WIDTH-1] && (|(total & upper_mask));
    assign below       = total[SUM_WIDTH-1] && !(&(total | ~upper_mask));
    assign weighted[c] = above                ? 16'h7fff :
                         below                ? 16'h8001 :
                         (scaled == 16'h8000) ? 16'h8001 : scaled;
  end

  // The combiner's last read moves at its read edge, so the check here, two
  // cycles before this symbol's own read, sees every read that precedes it.
  assign window_offset = prod_num - last_read;
  assign in_window     = (window_offset != 10'd0) && (window_offset <= 10'd512);

  // -----------------------------------------------------------------------------
  // Bank command
  // -----------------------------------------------------------------------------
  logic               z_valid;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic               z_tpc;
  logic               z_tpc_last;
  logic [3:0]         z_finger;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid   <= 1'b0;
      acc_valid <= '0;
      drop      <= 1'b0;
    end else if (prod_valid || z_valid) begin
      z_valid   <= prod_valid;
      acc_valid <= {6{prod_valid && in_window}} & prod_bank;
      drop      <= prod_valid && !in_window && (|prod_bank);
    end
  end

  always_ff @(posedge gclk) begin
    if (prod_valid) begin
      z_i        <= weighted[1];
      z_q        <= weighted[0];
      acc_addr   <= prod_num[8:0];
      z_tpc      <= prod_tpc;
      z_tpc_last <= prod_tpc_last;
      z_finger   <= prod_finger;
    end
  end

  assign acc_value = {z_i, z_q};

  // -----------------------------------------------------------------------------
  // TPC symbol
  // -----------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_valid_w <= 1'b0;
    end else if (z_valid || tpc_valid_w) begin
      tpc_valid_w <= z_valid && z_tpc;
    end
  end

  always_ff @(posedge gclk) begin
    if (z_valid && z_tpc) begin
      tpc_sum    <= 17'(z_i) + 17'(z_q);
      tpc_finger <= z_finger;
      tpc_last   <= z_tpc_last;
    end
  end

  // -----------------------------------------------------------------------------
  // Branch enable
  // -----------------------------------------------------------------------------
  // The pipeline stages are covered one cycle ahead by pipe_busy. A request
  // is arbitrated in the cycle it rises, and the arbiter queue also loads in
  // the cycle it is seen, so its register joins the enable directly. The bank ready copy follows bank_ready only while the
  // branch runs, which covers every cycle that decides a grant. The cycle
  // after a contribution belongs to the bank adder's own branch, and this one
  // opens then only to drop a TPC symbol.
  logic pipe_busy;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_busy <= 1'b0;
    end else begin
      pipe_busy <= grant_any_next || grant_any || op_valid || prod_valid;
    end
  end

  assign gate_en = pipe_busy || tpc_valid_w || (|dreq) || waiting;

endmodule
