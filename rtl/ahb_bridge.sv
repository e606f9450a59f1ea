// -----------------------------------------------------------------------------
// ahb_bridge.sv  AHB-Lite slave and request handshake to the core
// -----------------------------------------------------------------------------

module ahb_bridge (
  input  logic         hclk,
  input  logic         bus_gclk,
  input  logic         hrst_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         req,
  output logic [11:0]  haddr_held,
  output logic [31:0]  hwdata_held,
  output logic         hwrite_held,
  input  logic         ack_async,
  input  logic         err,
  input  logic [31:0]  rdata,
  input  logic         core_alive_async,
  output logic         gate_en
);

  // Each state code is its own {req, hresp, hreadyout}, so req leaves a
  // flip-flop without decoding and cannot glitch into the core synchronizer.
  typedef enum logic [2:0] {
    IDLE      = 3'b001,
    WAIT      = 3'b000,
    OPEN      = 3'b100,
    ERROR     = 3'b010,
    ERROR_END = 3'b011
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         ack_sync;
  logic         core_alive;
  logic         transfer;
  logic         word_access;
  logic         live;
  logic         data_start;
  logic         data_reject;
  logic         window_start;
  logic         window_reject;
  logic         late_start;
  logic         late_reject;
  logic         late_wait;
  logic         start;
  logic         reject;
  logic [11:0]  addr_phase;
  logic         write_phase;
  logic         open_request;
  logic         read_done;
  logic         unused_htrans_seq;

  // -----------------------------------------------------------------------------
  // Synchronizers from the core domain
  // -----------------------------------------------------------------------------
  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  // The core flag is synchronized without the bus reset, so the first access
  // after hresetn already sees whether the core domain is up.
  sync_2ff u_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_alive_async),
    .q     (core_alive)
  );

  // -----------------------------------------------------------------------------
  // Address phase
  // -----------------------------------------------------------------------------
  // SEQ is served like NONSEQ and BUSY like IDLE, so HTRANS[0] is not read.
  assign transfer          = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unused_htrans_seq = ahb_htrans[0];
  assign word_access       = ahb_hsize == 3'd2;

  always_ff @(posedge bus_gclk) begin
    if (transfer) begin
      addr_phase  <= ahb_haddr;
      write_phase <= ahb_hwrite;
    end
  end

  // -----------------------------------------------------------------------------
  // Data phase start
  // -----------------------------------------------------------------------------
  always_ff @(posedge bus_gclk or negedge hrst_n) begin
    if (!hrst_n) begin
      live        <= 1'b0;
      data_start  <= 1'b0;
      data_reject <= 1'b0;
    end else begin
      live        <= 1'b1;
      data_start  <= transfer & live;
      data_reject <= transfer & live & ~(word_access & core_alive);
    end
  end

  // The reset synchronizer holds the state machine for two edges after hresetn
  // rises, but the master may place a transfer there. These flags take it, with
  // a wait state, and hand it over one cycle later when the state machine runs.
  // They have no reset so that they can load in that window. They set only
  // before live, and a master in reset drives IDLE, so they are clear
  // whenever hresetn is low.
  always_ff @(posedge bus_gclk) begin
    window_start  <= transfer & ~live;
    window_reject <= transfer & ~live & ~(word_access & core_alive);
    late_start    <= window_start;
    late_reject   <= window_reject;
  end

  assign start  = data_start | late_start;
  assign reject = data_reject | late_reject;

  // -----------------------------------------------------------------------------
  // Data phase state
  // -----------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          if (reject) begin
            state_next = ERROR_END;
          end else if (ack_sync) begin
            state_next = WAIT;
          end else begin
            state_next = OPEN;
          end
        end
      end
      WAIT: begin
        if (!core_alive) begin
          state_next = ERROR;
        end else if (!ack_sync) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (!core_alive) begin
          state_next = ERROR;
        end else if (ack_sync & err) begin
          state_next = ERROR;
        end else if (ack_sync) begin
          state_next = IDLE;
        end
      end
      ERROR: begin
        state_next = ERROR_END;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge bus_gclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The window flags have no reset and may power up set. The first hclk edge
  // in reset clears window_start, because the master drives IDLE, but the late
  // flags take its old value there, so the synchronized reset masks them at
  // the outputs. A transfer taken in the window reaches them no earlier than
  // the edge that releases hrst_n.
  assign late_wait     = late_start & hrst_n;
  assign req           = state[2];
  assign ahb_hresp     = state[1] | data_reject | (late_reject & hrst_n);
  assign ahb_hreadyout = state[0] & ~data_start & ~window_start & ~late_wait;

  // -----------------------------------------------------------------------------
  // Bus gate enable
  // -----------------------------------------------------------------------------
  // Open for the address phase of a transfer, from the pins, and while any
  // register of the bridge can change: a data phase flag, a state other than
  // IDLE, and reset until live is set. The window and late flags have no
  // reset and are cleared only by the edges of that reset.
  assign gate_en = transfer | ~live | data_start | window_start | late_start | (state != IDLE);

  // -----------------------------------------------------------------------------
  // Holding registers
  // -----------------------------------------------------------------------------
  // Loaded only on the edge that opens a request, so they never change while
  // the core domain may sample them. No reset, so hresetn cannot disturb them.
  assign open_request = (state != OPEN) & (state_next == OPEN);

  always_ff @(posedge bus_gclk) begin
    if (open_request) begin
      haddr_held  <= addr_phase;
      hwrite_held <= write_phase;
    end
  end

  always_ff @(posedge bus_gclk) begin
    if (open_request & write_phase) begin
      hwdata_held <= ahb_hwdata;
    end
  end

  // -----------------------------------------------------------------------------
  // Read data
  // -----------------------------------------------------------------------------
  assign read_done = (state == OPEN) & core_alive & ack_sync & ~err & ~hwrite_held;

  always_ff @(posedge bus_gclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (read_done) begin
      ahb_hrdata <= rdata;
    end
  end

endmodule
