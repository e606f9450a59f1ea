// -----------------------------------------------------------------------------
// tpc_free.sv  A TPC round in flight holds its map or a drop
// -----------------------------------------------------------------------------

module tpc_free #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run,
  input  logic                         ref_frame,
  input  logic [NUM_FINGERS-1:0]       running,
  input  logic [NUM_FINGERS-1:0]       assigned,
  input  logic [NUM_FINGERS-1:0]       tpc_end,
  input  logic [NUM_FINGERS-1:0]       tpc_end_gap,
  input  logic [NUM_FINGERS-1:0][3:0]  tpc_slot,
  input  logic [NUM_FINGERS-1:0][9:0]  tpc_frame,
  input  logic [NUM_FINGERS-1:0][2:0]  finger_cell,
  input  logic                         tpc_valid_w,
  input  logic [3:0]                   tpc_finger,
  input  logic [16:0]                  tpc_sum,
  input  logic                         tpc_last,
  input  logic [17:0]                  rls_map,
  input  logic [5:0]                   reliable
);

  // ---------------------------------------------------------------------------
  // TPC unit behind its clock gate
  // ---------------------------------------------------------------------------
  // The two gates in series take the same enable, so one latch stands for both
  logic       gate_en;
  logic       gate_latched;
  logic       gclk;
  logic [1:0] in_flight;
  logic [1:0] map_held;
  logic [1:0] drop_hold;
  logic [1:0] round_open;

  always_latch begin
    if (!clk) begin
      gate_latched = gate_en;
    end
  end

  assign gclk = clk & gate_latched;

  tpc_unit u_tpc_unit (
    .gclk        (gclk),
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
    .in_flight   (in_flight),
    .map_held    (map_held),
    .drop_hold   (drop_hold),
    .round_open  (round_open),
    .tpc_valid   (),
    .tpc_down    (),
    .gate_en     (gate_en)
  );

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------
  logic                   reset_seen    = 1'b0;
  logic [NUM_FINGERS-1:0] assigned_last = '0;
  logic [NUM_FINGERS-1:0] running_last  = '0;
  logic [NUM_FINGERS-1:0] left          = '0;

  always_ff @(posedge clk) begin
    reset_seen    <= 1'b1;
    assigned_last <= assigned;
    running_last  <= running;
    left          <= left | (assigned_last & ~assigned);
  end

  // ---------------------------------------------------------------------------
  // Rules of the inputs
  // ---------------------------------------------------------------------------
  always @(*) begin
    if (!reset_seen) begin
      assume (!rst_n);
    end

    for (int f = 0; f < NUM_FINGERS; f++) begin
      // A finger runs from its frame start until it is unassigned, and its
      // phase is idle from the cycle after the unassignment
      if (running_last[f] && assigned_last[f] && assigned[f]) begin
        assume (running[f]);
      end
      if (!assigned_last[f] && !assigned[f]) begin
        assume (!running[f]);
      end

`ifndef RETURN
      // A finger that has left is not assigned again
      if (left[f]) begin
        assume (!assigned[f]);
      end
`endif
    end

    if (reset_seen && rst_n) begin
`ifdef REACH
      cover (!round_open[0] && in_flight[0] && drop_hold[0]);
      cover (!round_open[1] && in_flight[1] && drop_hold[1]);
`else
      assert (!in_flight[0] || map_held[0] || drop_hold[0]);
      assert (!in_flight[1] || map_held[1] || drop_hold[1]);
`endif
    end
  end

endmodule
