// ============================================================================
// top_qman.sv : bin and discard chain queue manager
// ============================================================================

module top_qman
  import cqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Schedule
  input  logic [PORTS-1:0]                  running,
  input  logic [PORTS-1:0][1:0]             tx_bin,
  input  logic [PORTS-1:0]                  rotate,
  input  logic                              rotate_any,
  input  logic [PORTS-1:0]                  rotate_first,
  input  logic [PORTS-1:0][1:0]             drain_before,

  // Walk issue in D0
  input  logic                              issue_valid,
  input  logic                              issue_discard,
  input  logic [2:0]                        issue_port,

  // Walk advance in D1
  input  logic                              advance_valid,
  input  logic                              advance_discard,
  input  logic [2:0]                        advance_port,
  input  logic [1:0]                        advance_bin,
  input  logic [CELL_ADDR_W-1:0]            advance_head,

  // Link and append operation from the enqueue
  input  logic                              op_valid,
  input  logic                              op_chain,
  input  logic [CELL_ADDR_W-1:0]            op_chain_addr,
  input  logic [CELL_ADDR_W-1:0]            op_chain_next,
  input  logic                              op_append,
  input  logic                              op_discard,
  input  logic [2:0]                        op_port,
  input  logic [1:0]                        op_bin,
  input  logic [CELL_ADDR_W-1:0]            op_head,
  input  logic [CELL_ADDR_W-1:0]            op_tail,
  input  logic [4:0]                        op_cells,
  input  logic [5:0]                        op_last_bytes,
  output logic                              op_done,

  // Draining bins, to the dequeue
  output logic [PORTS-1:0]                  drain_ready,
  output logic [PORTS-1:0]                  drain_single,
  output logic [PORTS-1:0][CELL_ADDR_W-1:0] drain_head,
  output logic [PORTS-1:0][5:0]             drain_tail_bytes,

  // Discard chain, to the discard walker
  output logic [11:0]                       discard_count,
  output logic [CELL_ADDR_W-1:0]            discard_head,

  // Link writes
  input  logic [BANKS-1:0][2:0]             queue_count,
  output logic                              push0_valid,
  output logic [CELL_ADDR_W-1:0]            push0_addr,
  output link_entry_t                       push0_entry,
  output logic                              push1_valid,
  output logic [CELL_ADDR_W-1:0]            push1_addr,
  output link_entry_t                       push1_entry,

  // Splice registers
  output logic [PORTS-1:0]                  splice_valid,
  output logic [PORTS-1:0][CELL_ADDR_W-1:0] splice_addr,
  output link_entry_t [PORTS-1:0]           splice_entry,

  // Counter events
  output logic [PORTS-1:0]                  ev_overrun,
  output logic [PORTS-1:0][11:0]            ev_overrun_cells
);

  function automatic logic [1:0] next_bin(input logic [1:0] bin);
    return (bin == 2'd2) ? 2'd0 : bin + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------

  // Packed arrays, because synthesis widens unpacked ones into shared memory
  // words, and their flip-flops then carry the names of other ports
  logic [PORTS-1:0][BINS-1:0][CELL_ADDR_W-1:0] head;
  logic [PORTS-1:0][BINS-1:0][CELL_ADDR_W-1:0] head_next;
  logic [PORTS-1:0][BINS-1:0][CELL_ADDR_W-1:0] tail;
  logic [PORTS-1:0][BINS-1:0][11:0]            count;
  logic [PORTS-1:0][BINS-1:0][5:0]             tail_bytes;
  logic [CELL_ADDR_W-1:0]                      discard_tail;

  // ---------------------------------------------------------------------------
  // Draining bins
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : g_drain
    assign drain_tail_bytes[port] = tail_bytes[port][tx_bin[port]];
  end

  // ---------------------------------------------------------------------------
  // Append target and link writes
  // ---------------------------------------------------------------------------

  logic [1:0]             target_bin;
  logic [11:0]            target_count;
  logic [CELL_ADDR_W-1:0] target_tail;
  logic [5:0]             target_tail_bytes;
  logic                   append_write;
  logic [BANKS-1:0]       bank_room;
  logic                   op_room;
  logic                   splice_drain;
  logic [2:0]             splice_port;

  // A frame whose bin drains by now goes to the bin that drains next
  assign target_bin = (running[op_port] && op_bin == tx_bin[op_port]) ? next_bin(op_bin) : op_bin;

  always_comb begin
    if (op_discard) begin
      target_count      = discard_count;
      target_tail       = discard_tail;
      target_tail_bytes = 6'd0;
    end else begin
      target_count      = count[op_port][target_bin];
      target_tail       = tail[op_port][target_bin];
      target_tail_bytes = tail_bytes[op_port][target_bin];
    end
  end

  assign append_write = op_append && (target_count != 12'd0);

  // New count of the target bin, and the same with a walk step of a stopped
  // port's begun frame taken from it in the same cycle
  logic [11:0] appended;
  logic [11:0] appended_walked;

  assign appended        = target_count + {7'd0, op_cells};
  assign appended_walked = target_count + {7'd0, op_cells} - 12'd1;

  // Room is checked as if an append wrote every bank. This keeps the bin
  // lookup off the op_done path, at the cost of a rare wait.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_room[bank] = ({1'b0, queue_count[bank]}
                         + {3'd0, op_chain && op_chain_addr[10:8] == 3'(bank)}
                         + {3'd0, op_append}) <= 4'd4;
    end
  end

  // Operations wait in every rotation cycle, so a rotation never meets an
  // append, and while a splice register waits, so splices drain first.
  assign op_room = &bank_room;
  assign op_done = op_valid && op_room && !rotate_any && !(|splice_valid);

  // One splice register drains in a cycle
  logic [PORTS-1:0] splice_room;

  always_comb begin
    splice_drain = 1'b0;
    splice_port  = 3'd0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (splice_valid[port] && splice_room[port]) begin
        splice_drain = 1'b1;
        splice_port  = 3'(port);
      end
    end
  end

  assign push0_valid = op_done && op_chain;
  assign push0_addr  = op_chain_addr;
  assign push0_entry = {op_chain_next, 1'b0, 6'd63};

  always_comb begin
    if (splice_drain) begin
      push1_valid = 1'b1;
      push1_addr  = splice_addr[splice_port];
      push1_entry = splice_entry[splice_port];
    end else begin
      push1_valid = op_done && append_write;
      push1_addr  = target_tail;
      push1_entry = {op_head, 1'b1, target_tail_bytes};
    end
  end

  // ---------------------------------------------------------------------------
  // Bins: walk, append and rotation
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic [1:0] new_drain;
    logic [1:0] old_drain;
    logic       leftovers;
    logic       splice_new;

    // The bin that drained before is the previous one, except at the first
    // boundary of a restart, which can name any bin or the same one
    assign new_drain = tx_bin[port];
    assign old_drain = drain_before[port];

    // Frames appended to the stopped port's draining bin. They sit behind
    // the cells left at the stop and keep their bin at the restart, so the
    // chain is cut after the last cell left at the stop.
    logic                   fresh_append;
    logic [11:0]            fresh;
    logic [CELL_ADDR_W-1:0] fresh_head;
    logic [CELL_ADDR_W-1:0] cut_tail;
    logic [5:0]             cut_tail_bytes;

    assign fresh_append = op_done && op_append && !op_discard && op_port == port
                          && !running[port] && op_bin == tx_bin[port];

    always_ff @(posedge clk) begin
      if (!rst_n || rotate[port]) begin
        fresh <= 12'd0;
      end else if (fresh_append) begin
        fresh <= fresh + {7'd0, op_cells};
      end
      if (fresh_append && fresh == 12'd0) begin
        fresh_head     <= op_head;
        cut_tail       <= target_tail;
        cut_tail_bytes <= target_tail_bytes;
      end
    end

    logic [11:0]            left_cells;
    logic [CELL_ADDR_W-1:0] left_tail;
    logic [5:0]             left_tail_bytes;

    assign left_cells      = count[port][old_drain] - fresh;
    assign left_tail       = (fresh != 12'd0) ? cut_tail : tail[port][old_drain];
    assign left_tail_bytes = (fresh != 12'd0) ? cut_tail_bytes : tail_bytes[port][old_drain];

    assign leftovers = !rotate_first[port] && (old_drain != new_drain) && (left_cells != 12'd0);

    assign splice_new = rotate[port] && leftovers && (count[port][new_drain] != 12'd0);

    // Leftover cells join the bin that starts draining
    logic [11:0] carried;

    assign carried = count[port][new_drain] + left_cells;

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin

      logic decrement;
      logic append;

      assign decrement = issue_valid && !issue_discard && issue_port == port
                         && tx_bin[port] == bin;
      assign append    = op_done && op_append && !op_discard && op_port == port
                         && target_bin == bin;

      // Every sum is prepared from registers, so the walk issue and the
      // append only select one. A rotation meets neither. A walk step and an
      // append meet on a bin only while the port is stopped and still reads
      // its begun frame, and the count then takes both.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[port][bin] <= 12'd0;
        end else if (rotate[port] && leftovers && bin == old_drain) begin
          count[port][bin] <= fresh;
        end else if (rotate[port] && leftovers && bin == new_drain) begin
          count[port][bin] <= carried;
        end else if (append) begin
          count[port][bin] <= decrement ? appended_walked : appended;
        end else if (decrement) begin
          count[port][bin] <= count[port][bin] - 12'd1;
        end
      end

      always_comb begin
        head_next[port][bin] = head[port][bin];
        if (rotate[port] && bin == new_drain && leftovers) begin
          head_next[port][bin] = head[port][old_drain];
        end else if (rotate[port] && bin == old_drain && leftovers && fresh != 12'd0) begin
          head_next[port][bin] = fresh_head;
        end else if (append && (count[port][bin] == 12'd0
                                || (decrement && count[port][bin] == 12'd1))) begin
          // A step that takes the bin's last cell has no advance, so the
          // append gives the head
          head_next[port][bin] = op_head;
        end else if (advance_valid && !advance_discard && advance_port == port
                     && advance_bin == bin) begin
          head_next[port][bin] = advance_head;
        end
      end

      always_ff @(posedge clk) begin
        head[port][bin] <= head_next[port][bin];
      end

      always_ff @(posedge clk) begin
        if (rotate[port] && bin == new_drain && leftovers && count[port][bin] == 12'd0) begin
          tail[port][bin]       <= left_tail;
          tail_bytes[port][bin] <= left_tail_bytes;
        end else if (append) begin
          tail[port][bin]       <= op_tail;
          tail_bytes[port][bin] <= op_last_bytes;
        end
      end

    end

    // Draining bin's flags and head, registered from their next values. The
    // draining bin changes only in a rotation cycle, in which the port does
    // not issue, so the registers may follow the bin that drained before for
    // that one cycle. The late walk issue only picks a prepared flag.
    logic [11:0] drain_count;
    logic        drain_append;
    logic        drain_issue;

    assign drain_count  = count[port][new_drain];
    assign drain_append = op_done && op_append && !op_discard && op_port == port
                          && target_bin == new_drain;
    assign drain_issue  = issue_valid && !issue_discard && issue_port == port;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_ready[port]  <= 1'b0;
        drain_single[port] <= 1'b0;
      end else if (rotate[port] && leftovers) begin
        drain_ready[port]  <= (carried != 12'd0);
        drain_single[port] <= (carried == 12'd1);
      end else if (drain_append && drain_issue) begin
        drain_ready[port]  <= (appended_walked != 12'd0);
        drain_single[port] <= (appended_walked == 12'd1);
      end else if (drain_append) begin
        drain_ready[port]  <= (appended != 12'd0);
        drain_single[port] <= (appended == 12'd1);
      end else if (drain_issue) begin
        drain_ready[port]  <= (drain_count != 12'd1);
        drain_single[port] <= (drain_count == 12'd2);
      end else begin
        drain_ready[port]  <= (drain_count != 12'd0);
        drain_single[port] <= (drain_count == 12'd1);
      end
      drain_head[port] <= head_next[port][new_drain];
    end

    // Splice and overrun
    logic [CELL_ADDR_W-1:0] splice_next;
    logic [5:0]             splice_bytes;

    // A splice entry always ends its frame, so the flag is a constant and
    // has no flip-flop
    assign splice_entry[port] = {splice_next, 1'b1, splice_bytes};
    assign splice_room[port]  = (queue_count[splice_addr[port][10:8]] != 3'd4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        splice_valid[port] <= 1'b0;
        ev_overrun[port]   <= 1'b0;
      end else begin
        ev_overrun[port] <= rotate[port] && leftovers;
        if (splice_new) begin
          splice_valid[port] <= 1'b1;
        end else if (splice_drain && splice_port == port) begin
          splice_valid[port] <= 1'b0;
        end
      end
      ev_overrun_cells[port] <= left_cells;
      if (splice_new) begin
        splice_addr[port]  <= left_tail;
        splice_next        <= head[port][new_drain];
        splice_bytes       <= left_tail_bytes;
      end
    end

`ifndef SYNTHESIS
    // Registers start in any state, so the check waits until rst_n has
    // been low once. Synthesis never sees the flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    splice_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(splice_new && splice_valid[port]));
`endif

  end

  // ---------------------------------------------------------------------------
  // Discard chain
  // ---------------------------------------------------------------------------

  logic discard_decrement;
  logic discard_append;

  assign discard_decrement = issue_valid && issue_discard;
  assign discard_append    = op_done && op_append && op_discard;

  // The walk issue comes late, so it selects between two prepared sums
  logic [11:0] discard_added;
  logic [11:0] discard_walked;

  assign discard_added  = discard_count + (discard_append ? {7'd0, op_cells} : 12'd0);
  assign discard_walked = discard_count + (discard_append ? {7'd0, op_cells} : 12'd0) - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= 12'd0;
    end else if (discard_decrement) begin
      discard_count <= discard_walked;
    end else begin
      discard_count <= discard_added;
    end
  end

  // A walk advance implies a count above zero, so it never meets a head write
  always_ff @(posedge clk) begin
    if (discard_append && discard_count == 12'd0) begin
      discard_head <= op_head;
    end else if (advance_valid && advance_discard) begin
      discard_head <= advance_head;
    end
    if (discard_append) begin
      discard_tail <= op_tail;
    end
  end

endmodule
