// ============================================================================
// top_dequeue.sv : dequeue arbiter, chain walk, credits and discard walker
// ============================================================================

module top_dequeue
  import cqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Schedule
  input  logic [PORTS-1:0]                  running,
  input  logic [PORTS-1:0][1:0]             tx_bin,
  input  logic [PORTS-1:0]                  boundary_near,
  input  logic [PORTS-1:0]                  rotate,

  // Draining bins and discard chain
  input  logic [PORTS-1:0]                  drain_ready,
  input  logic [PORTS-1:0]                  drain_single,
  input  logic [PORTS-1:0][CELL_ADDR_W-1:0] drain_head,
  input  logic [PORTS-1:0][5:0]             drain_tail_bytes,
  input  logic [11:0]                       discard_count,
  input  logic [CELL_ADDR_W-1:0]            discard_head,
  input  logic                              discard_append_next,

  // Bank read left to a cell write
  input  logic                              read_yield,

  // Walk issue and advance, to the queue manager
  output logic                              issue_valid,
  output logic                              issue_discard,
  output logic [2:0]                        issue_port,
  output logic                              advance_valid,
  output logic                              advance_discard,
  output logic [2:0]                        advance_port,
  output logic [1:0]                        advance_bin,
  output logic [CELL_ADDR_W-1:0]            advance_head,

  // Link RAM read in D0 and link entry in D1. The bank read of the next
  // cycle is issued with it.
  output logic                              link_read_valid,
  output logic [CELL_ADDR_W-1:0]            read_addr,
  input  link_entry_t                       link_entry,
  output logic                              bank_read_next,

  // Frees and released charge in D1
  output logic                              free_valid,
  output logic [CELL_ADDR_W-1:0]            free_addr,
  output logic                              release_valid,
  output logic [2:0]                        release_port,

  // Dequeue cell bus in D3, data from the read data register
  output logic [PORTS-1:0]                  deq_valid,
  output logic                              deq_last,
  output logic [5:0]                        deq_bytes,
  output logic [1:0]                        deq_bin,
  input  logic [PORTS-1:0]                  deq_credit
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]      credit_q;
  logic [PORTS-1:0][2:0] credits;
  logic [PORTS-1:0]      issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int port = 0; port < PORTS; port++) begin
        credits[port] <= 3'(DEQ_CREDITS);
      end
    end else begin
      credit_q <= deq_credit;
      for (int port = 0; port < PORTS; port++) begin
        credits[port] <= credits[port] - {2'd0, issued[port]} + {2'd0, credit_q[port]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // D0 arbiter
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] request;
  logic [2:0]       round_robin;
  logic             port_found;
  logic [2:0]       chosen;
  logic             discard_request;

  // No issue for a port in its boundary-compare and rotation cycles, and no
  // bank read in a cycle left to a cell write. A stopped port finishes the
  // frame it has begun, so the partition never gets a frame cut by the stop.
  logic [PORTS-1:0] in_frame;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      request[port] = (running[port] || in_frame[port]) && drain_ready[port]
                      && credits[port] != 3'd0 && !boundary_near[port] && !rotate[port]
                      && !read_yield;
    end
  end

  // Round robin: the lowest request at or after round_robin, else the
  // lowest of all
  logic [PORTS-1:0] ahead;
  logic [PORTS-1:0] order;
  logic [PORTS-1:0] grant;

  assign ahead = request & ({PORTS{1'b1}} << round_robin);
  assign order = (ahead != '0) ? ahead : request;
  assign grant = order & (~order + PORTS'(1));

  always_comb begin
    port_found = (request != '0);
    chosen     = port_found ? 3'd0 : round_robin;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        chosen = chosen | 3'(port);
      end
    end
  end

  // The last cell of the discard chain waits while an append to it is next,
  // so the chain head is never lost between the walk and the append.
  assign discard_request = (discard_count > 12'd1)
                           || (discard_count == 12'd1 && !discard_append_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 3'd0;
    end else if (port_found) begin
      round_robin <= chosen + 3'd1;
    end
  end

  assign issued = grant;

  // ---------------------------------------------------------------------------
  // Walk loop
  // ---------------------------------------------------------------------------

  logic                   d1_valid;
  logic                   d1_discard;
  logic [2:0]             d1_port;
  logic [1:0]             d1_bin;
  logic [CELL_ADDR_W-1:0] d1_addr;
  logic                   d1_more;
  logic [5:0]             d1_tail_bytes;

  logic                   issue_more;
  logic                   use_loop;
  logic [CELL_ADDR_W-1:0] registered_head;

  assign issue_valid   = port_found || discard_request;
  assign issue_discard = !port_found;
  assign issue_port    = chosen;
  assign issue_more    = port_found ? !drain_single[chosen] : (discard_count > 12'd1);

  // Select from registers, so the link entry passes one mux on its way back
  assign use_loop        = d1_valid && d1_more
                           && (port_found ? (!d1_discard && d1_port == chosen) : d1_discard);
  assign registered_head = port_found ? drain_head[chosen] : discard_head;
  assign read_addr       = use_loop ? link_entry.next : registered_head;

  assign link_read_valid = issue_valid;

  // The bank read waits for D1, so the allocation in the same cycle sees
  // the read bank from a register and never from the walk loop. The buffer
  // and the buffer manager keep their own D1 copies of the address.
  assign bank_read_next = port_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= issue_valid;
    end
    d1_discard    <= issue_discard;
    d1_port       <= chosen;
    d1_bin        <= tx_bin[chosen];
    d1_addr       <= read_addr;
    d1_more       <= issue_more;
    d1_tail_bytes <= drain_tail_bytes[chosen];
  end

  // ---------------------------------------------------------------------------
  // D1: advance, free and cell tag
  // ---------------------------------------------------------------------------

  assign advance_valid   = d1_valid && d1_more;
  assign advance_discard = d1_discard;
  assign advance_port    = d1_port;
  assign advance_bin     = d1_bin;
  assign advance_head    = link_entry.next;

  assign free_valid    = d1_valid;
  assign free_addr     = d1_addr;
  assign release_valid = d1_valid && !d1_discard;
  assign release_port  = d1_port;

  // Frames begun per port, known from the link entry in D1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= '0;
    end else if (d1_valid && !d1_discard) begin
      in_frame[d1_port] <= d1_more && !link_entry.last;
    end
  end

  // The bin's last cell has no link entry yet, so its tag comes from the bin
  logic [PORTS-1:0] d2_valid;
  logic             d2_last;
  logic [5:0]       d2_bytes;
  logic [1:0]       d2_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= '0;
      d2_last  <= 1'b0;
      d2_bytes <= 6'd0;
      d2_bin   <= 2'd0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        d2_valid[port] <= d1_valid && !d1_discard && d1_port == 3'(port);
      end
      if (d1_valid) begin
        d2_last  <= d1_more ? link_entry.last : 1'b1;
        d2_bytes <= d1_more ? link_entry.bytes : d1_tail_bytes;
        d2_bin   <= d1_bin;
      end
    end
  end

  // Tag in step with the read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= '0;
      deq_last  <= 1'b0;
      deq_bytes <= 6'd0;
      deq_bin   <= 2'd0;
    end else begin
      deq_valid <= d2_valid;
      deq_last  <= d2_last;
      deq_bytes <= d2_bytes;
      deq_bin   <= d2_bin;
    end
  end

endmodule
