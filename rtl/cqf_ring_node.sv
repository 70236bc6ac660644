// ============================================================================
// cqf_ring_node.sv : ring packet node and core register handshake
// ============================================================================

module cqf_ring_node
  import cqf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Register access, core_clk
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        done,
  input  logic [1:0]  done_status,
  input  logic [31:0] done_data
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SERVE,
    WAIT,
    SEND
  } state_t;

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  // The held request and response registers have no reset value, and the
  // toggles none of their own side alone. A reset of one side must not move
  // them, or the other side would see a new request or acknowledge.
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  logic        ack_toggle;
  logic [1:0]  held_status;
  logic [31:0] held_data;
  logic        core_in_reset;

  logic        request_sync;
  logic        ack_sync;
  logic        core_in_reset_sync;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  state_t          state;
  logic [1:0]      word_count;
  logic [RING_WORDS-1:0][15:0] words;
  logic            last_word;
  logic [3:0]      hop;
  logic            response;
  logic            forward;
  logic            refuse;
  logic            handshake_done;
  logic            return_data;

  cqf_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  cqf_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_sync)
  );

  // Packet decisions
  assign last_word      = word_count == 2'(RING_WORDS - 1);
  assign hop            = words[0][RING_HOP_HI:RING_HOP_LO];
  assign response       = words[0][RING_RESP];
  assign forward        = response || hop != 4'd0;
  assign handshake_done = ack_sync == request_toggle;
  assign refuse         = core_in_reset_sync || !handshake_done;
  assign return_data    = !words[0][RING_WRITE] && held_status == RING_OK;

  // Node state
  // A packet cut by a reset, here or upstream, is shorter than four words and
  // is dropped when valid falls. SERVE spends one cycle before the core reset
  // level is judged, so a request whose first word arrives in the first ring
  // cycle after a core reset still sees the level fall, even when the first
  // synchronizer stage goes metastable.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ring_in_valid) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end else if (last_word) begin
            state <= forward ? SEND : SERVE;
          end
        end
        SERVE: begin
          state <= refuse ? SEND : WAIT;
        end
        WAIT: begin
          if (handshake_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (last_word) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word counter, shared by receive and send
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_count <= 2'd0;
    end else if (state == IDLE) begin
      word_count <= {1'b0, ring_in_valid};
    end else if (state == COLLECT && !ring_in_valid) begin
      word_count <= 2'd0;
    end else if (state == COLLECT || state == SEND) begin
      word_count <= word_count + 2'd1;
    end
  end

  // Packet words
  always_ff @(posedge ring_clk) begin
    case (state)
      IDLE: begin
        if (ring_in_valid) begin
          words[0] <= ring_in_data;
        end
      end
      COLLECT: begin
        words[word_count] <= ring_in_data;
        if (last_word && !response && forward) begin
          words[0][RING_HOP_HI:RING_HOP_LO] <= hop - 4'd1;
        end
      end
      SERVE: begin
        if (refuse) begin
          words[0][RING_RESP] <= 1'b1;
          words[0][RING_ST_HI:RING_ST_LO] <= RING_IN_RESET;
        end
      end
      WAIT: begin
        if (handshake_done) begin
          words[0][RING_RESP] <= 1'b1;
          words[0][RING_ST_HI:RING_ST_LO] <= held_status;
          if (return_data) begin
            words[2] <= held_data[15:0];
            words[3] <= held_data[31:16];
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Request issue
  // The toggle never moves in a ring reset alone, because a request already
  // seen by the core would otherwise be performed twice. After a ring reset
  // the open request finishes on the core side, and SERVE refuses new ones
  // until the acknowledge has caught up. Only while both sides are in reset
  // is it cleared, so that it has a known value after power-on. The core
  // side copies it into its acknowledge before it leaves reset, given the
  // overlap of both resets that the specification requires.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && core_in_reset_sync) begin
      request_toggle <= 1'b0;
    end else if (state == SERVE && !refuse) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SERVE && !refuse) begin
      request_write   <= words[0][RING_WRITE];
      request_address <= words[1];
      request_data    <= {words[3], words[2]};
    end
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == SEND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SEND) begin
      ring_out_data <= words[word_count];
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic busy;
  logic start;

  cqf_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // Core reset level, for the ring side
  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  assign start = (request_sync != ack_toggle) && !busy;

  // Access launch
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access <= 1'b0;
      busy   <= 1'b0;
    end else begin
      access <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Request capture, qualified by the synchronized toggle
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // Acknowledge
  // In reset the acknowledge follows the request toggle, so a request that
  // is open during a core reset is closed without being performed. Its held
  // status becomes 1 on the same edge, so the ring side never answers it
  // with the data of an earlier access.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_toggle <= request_sync;
    end else if (done) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (request_sync != ack_toggle) begin
        held_status <= RING_IN_RESET;
      end
    end else if (done) begin
      held_status <= done_status;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done) begin
      held_data <= done_data;
    end
  end

endmodule
