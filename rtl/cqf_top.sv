// ============================================================================
// cqf_top.sv : engine top level
// ============================================================================

module cqf_top
  import cqf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [63:0]                 time_ns,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // MAC ports
  input  logic                        mac0_rx_clk,
  input  logic                        mac0_rx_rst_n,
  input  logic                        mac0_rx_valid,
  input  logic [63:0]                 mac0_rx_data,
  input  logic [7:0]                  mac0_rx_ctrl,
  input  logic                        mac0_tx_clk,
  input  logic                        mac0_tx_rst_n,
  output logic                        mac0_tx_valid,
  output logic [63:0]                 mac0_tx_data,
  output logic [7:0]                  mac0_tx_ctrl,
  input  logic                        mac0_tx_ready,

  input  logic                        mac1_rx_clk,
  input  logic                        mac1_rx_rst_n,
  input  logic                        mac1_rx_valid,
  input  logic [63:0]                 mac1_rx_data,
  input  logic [7:0]                  mac1_rx_ctrl,
  input  logic                        mac1_tx_clk,
  input  logic                        mac1_tx_rst_n,
  output logic                        mac1_tx_valid,
  output logic [63:0]                 mac1_tx_data,
  output logic [7:0]                  mac1_tx_ctrl,
  input  logic                        mac1_tx_ready,

  input  logic                        mac2_rx_clk,
  input  logic                        mac2_rx_rst_n,
  input  logic                        mac2_rx_valid,
  input  logic [63:0]                 mac2_rx_data,
  input  logic [7:0]                  mac2_rx_ctrl,
  input  logic                        mac2_tx_clk,
  input  logic                        mac2_tx_rst_n,
  output logic                        mac2_tx_valid,
  output logic [63:0]                 mac2_tx_data,
  output logic [7:0]                  mac2_tx_ctrl,
  input  logic                        mac2_tx_ready,

  input  logic                        mac3_rx_clk,
  input  logic                        mac3_rx_rst_n,
  input  logic                        mac3_rx_valid,
  input  logic [63:0]                 mac3_rx_data,
  input  logic [7:0]                  mac3_rx_ctrl,
  input  logic                        mac3_tx_clk,
  input  logic                        mac3_tx_rst_n,
  output logic                        mac3_tx_valid,
  output logic [63:0]                 mac3_tx_data,
  output logic [7:0]                  mac3_tx_ctrl,
  input  logic                        mac3_tx_ready,

  input  logic                        mac4_rx_clk,
  input  logic                        mac4_rx_rst_n,
  input  logic                        mac4_rx_valid,
  input  logic [63:0]                 mac4_rx_data,
  input  logic [7:0]                  mac4_rx_ctrl,
  input  logic                        mac4_tx_clk,
  input  logic                        mac4_tx_rst_n,
  output logic                        mac4_tx_valid,
  output logic [63:0]                 mac4_tx_data,
  output logic [7:0]                  mac4_tx_ctrl,
  input  logic                        mac4_tx_ready,

  input  logic                        mac5_rx_clk,
  input  logic                        mac5_rx_rst_n,
  input  logic                        mac5_rx_valid,
  input  logic [63:0]                 mac5_rx_data,
  input  logic [7:0]                  mac5_rx_ctrl,
  input  logic                        mac5_tx_clk,
  input  logic                        mac5_tx_rst_n,
  output logic                        mac5_tx_valid,
  output logic [63:0]                 mac5_tx_data,
  output logic [7:0]                  mac5_tx_ctrl,
  input  logic                        mac5_tx_ready,

  input  logic                        mac6_rx_clk,
  input  logic                        mac6_rx_rst_n,
  input  logic                        mac6_rx_valid,
  input  logic [63:0]                 mac6_rx_data,
  input  logic [7:0]                  mac6_rx_ctrl,
  input  logic                        mac6_tx_clk,
  input  logic                        mac6_tx_rst_n,
  output logic                        mac6_tx_valid,
  output logic [63:0]                 mac6_tx_data,
  output logic [7:0]                  mac6_tx_ctrl,
  input  logic                        mac6_tx_ready,

  input  logic                        mac7_rx_clk,
  input  logic                        mac7_rx_rst_n,
  input  logic                        mac7_rx_valid,
  input  logic [63:0]                 mac7_rx_data,
  input  logic [7:0]                  mac7_rx_ctrl,
  input  logic                        mac7_tx_clk,
  input  logic                        mac7_tx_rst_n,
  output logic                        mac7_tx_valid,
  output logic [63:0]                 mac7_tx_data,
  output logic [7:0]                  mac7_tx_ctrl,
  input  logic                        mac7_tx_ready,

  // Scan
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_sync;
  logic ring_rst_sync;
  logic core_rst_q;
  logic core_rst_top_q;
  logic ring_rst_q;

  cqf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync)
  );

  cqf_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync)
  );

  // Each partition registers core_rst_q once more at its pin, so the top's
  // own units take a second stage here and every level leaves reset in the
  // same cycle.
  always_ff @(posedge core_clk) begin
    core_rst_q     <= core_rst_sync;
    core_rst_top_q <= core_rst_q;
  end

  // ring_rst_q is cleared with the synchronizer rather than one edge later,
  // so every node drops ring_out_valid at the first ring_clk edge of a reset.
  // Its release cannot go metastable, because ring_rst_sync is still low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_rst_q <= 1'b0;
    end else begin
      ring_rst_q <= ring_rst_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition buses
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 enq_valid;
  logic [PORTS-1:0][CELL_BITS-1:0]  enq_data;
  logic [PORTS-1:0]                 enq_first;
  logic [PORTS-1:0]                 enq_last;
  logic [PORTS-1:0][5:0]            enq_bytes;
  logic [PORTS-1:0][2:0]            enq_dest;
  logic [PORTS-1:0][1:0]            enq_bin;
  logic [PORTS-1:0]                 enq_drop;
  logic [PORTS-1:0]                 enq_ready;
  logic [PORTS-1:0]                 enq_ready_next;

  logic [PORTS-1:0]                 deq_valid;
  logic [3:0][CELL_BITS-1:0]        deq_data;
  logic                             deq_last;
  logic [5:0]                       deq_bytes;
  logic [1:0]                       deq_bin;
  logic [PORTS-1:0]                 deq_credit;

  logic [PORTS-1:0]                 cyc_rx_start;
  logic [PORTS-1:0][1:0]            cyc_rx_bin;
  logic [PORTS-1:0][1:0]            cyc_tx_bin;
  logic [PORTS-1:0]                 cyc_tx_open;

  logic [PORTS:0]                   ring_valid;
  logic [PORTS:0][15:0]             ring_data;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 cfg_commit;
  logic [PORTS-1:0]                 cfg_stop;
  logic [PORTS-1:0][63:0]           cfg_start;
  logic [PORTS-1:0][1:0]            cfg_start_index;
  logic [PORTS-1:0][23:0]           cfg_cycle_time;
  logic [PORTS-1:0][31:0]           cfg_rx_offset;
  logic [PORTS-1:0][23:0]           cfg_guard;
  logic [PORTS-1:0][11:0]           cfg_cell_cap;
  logic [PORTS-1:0]                 port_running;
  logic [PORTS-1:0]                 port_pending;
  logic [PORTS-1:0]                 port_start_late;
  logic [PORTS-1:0][11:0]           cells_held;
  logic [11:0]                      free_cells;
  logic                             init_done;
  logic [PORTS-1:0]                 ev_overrun;
  logic [PORTS-1:0][11:0]           ev_overrun_cells;
  logic [PORTS-1:0]                 ev_drop_over_cap;
  logic [PORTS-1:0]                 ev_drop_no_cell;

  top_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_q),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_top_q),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_data    (ring_data[0]),
    .cfg_commit       (cfg_commit),
    .cfg_stop         (cfg_stop),
    .cfg_start        (cfg_start),
    .cfg_start_index  (cfg_start_index),
    .cfg_cycle_time   (cfg_cycle_time),
    .cfg_rx_offset    (cfg_rx_offset),
    .cfg_guard        (cfg_guard),
    .cfg_cell_cap     (cfg_cell_cap),
    .port_running     (port_running),
    .port_pending     (port_pending),
    .port_start_late  (port_start_late),
    .cells_held       (cells_held),
    .free_cells       (free_cells),
    .init_done        (init_done),
    .ev_overrun       (ev_overrun),
    .ev_overrun_cells (ev_overrun_cells),
    .ev_drop_over_cap (ev_drop_over_cap),
    .ev_drop_no_cell  (ev_drop_no_cell)
  );

  // Ring leaves through the last partition of the south row
  assign ring_out_valid = ring_valid[PORTS];
  assign ring_out_data  = ring_data[PORTS];

  // Top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_OWN_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:PORTS*PORT_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_CHAINS-1:PORTS*PORT_SCAN_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Cycle schedules
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] boundary_near;
  logic [PORTS-1:0] rotate;
  logic [PORTS-1:0] rotate_queue;
  logic             rotate_any;
  logic [PORTS-1:0] rotate_first;
  logic [PORTS-1:0][1:0] drain_before;

  top_timer u_timer (
    .clk             (core_clk),
    .rst_n           (core_rst_top_q),
    .time_ns         (time_ns),
    .cfg_commit      (cfg_commit),
    .cfg_stop        (cfg_stop),
    .cfg_start       (cfg_start),
    .cfg_start_index (cfg_start_index),
    .cfg_cycle_time  (cfg_cycle_time),
    .cfg_rx_offset   (cfg_rx_offset),
    .cfg_guard       (cfg_guard),
    .port_running    (port_running),
    .port_pending    (port_pending),
    .port_start_late (port_start_late),
    .cyc_rx_start    (cyc_rx_start),
    .cyc_rx_bin      (cyc_rx_bin),
    .cyc_tx_bin      (cyc_tx_bin),
    .cyc_tx_open     (cyc_tx_open),
    .boundary_near   (boundary_near),
    .rotate          (rotate),
    .rotate_queue    (rotate_queue),
    .rotate_any      (rotate_any),
    .rotate_first    (rotate_first),
    .drain_before    (drain_before)
  );

  // ---------------------------------------------------------------------------
  // Enqueue and buffer manager
  // ---------------------------------------------------------------------------

  logic                              alloc_valid;
  logic [CELL_ADDR_W-1:0]            alloc_addr;
  logic [BANKS-1:0]                  alloc_bank;
  logic                              alloc_wanted;
  logic                              alloc_scarce;
  logic                              alloc_take;
  logic                              read_yield;
  logic                              release_valid;
  logic [2:0]                        release_port;

  logic                              op_valid;
  logic                              op_chain;
  logic [CELL_ADDR_W-1:0]            op_chain_addr;
  logic [CELL_ADDR_W-1:0]            op_chain_next;
  logic                              op_append;
  logic                              op_discard;
  logic [2:0]                        op_port;
  logic [1:0]                        op_bin;
  logic [CELL_ADDR_W-1:0]            op_head;
  logic [CELL_ADDR_W-1:0]            op_tail;
  logic [4:0]                        op_cells;
  logic [5:0]                        op_last_bytes;
  logic                              op_done;

  top_enqueue u_enqueue (
    .clk              (core_clk),
    .rst_n            (core_rst_top_q),
    .init_done        (init_done),
    .enq_valid        (enq_valid),
    .enq_first        (enq_first),
    .enq_last         (enq_last),
    .enq_bytes        (enq_bytes),
    .enq_dest         (enq_dest),
    .enq_bin          (enq_bin),
    .enq_drop         (enq_drop),
    .enq_ready        (enq_ready),
    .ready_next       (enq_ready_next),
    .cfg_cell_cap     (cfg_cell_cap),
    .cells_held       (cells_held),
    .alloc_valid      (alloc_valid),
    .alloc_addr       (alloc_addr),
    .alloc_scarce     (alloc_scarce),
    .alloc_wanted     (alloc_wanted),
    .alloc_take       (alloc_take),
    .read_yield       (read_yield),
    .tx_bin           (cyc_tx_bin),
    .rotate           (rotate),
    .release_valid    (release_valid),
    .release_port     (release_port),
    .op_valid         (op_valid),
    .op_chain         (op_chain),
    .op_chain_addr    (op_chain_addr),
    .op_chain_next    (op_chain_next),
    .op_append        (op_append),
    .op_discard       (op_discard),
    .op_port          (op_port),
    .op_bin           (op_bin),
    .op_head          (op_head),
    .op_tail          (op_tail),
    .op_cells         (op_cells),
    .op_last_bytes    (op_last_bytes),
    .op_done          (op_done),
    .ev_drop_over_cap (ev_drop_over_cap),
    .ev_drop_no_cell  (ev_drop_no_cell)
  );

  logic                   bank_read_next;
  logic                   link_read_valid;
  logic [CELL_ADDR_W-1:0] read_addr;
  logic                   free_valid;
  logic [CELL_ADDR_W-1:0] free_addr;

  top_bufmgr u_bufmgr (
    .clk             (core_clk),
    .rst_n           (core_rst_top_q),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .read_next_valid (bank_read_next),
    .read_next_bank  (read_addr[10:8]),
    .alloc_valid     (alloc_valid),
    .alloc_addr      (alloc_addr),
    .alloc_bank      (alloc_bank),
    .alloc_take      (alloc_take),
    .alloc_scarce    (alloc_scarce),
    .free_valid      (free_valid),
    .free_addr       (free_addr),
    .free_cells      (free_cells)
  );

  // ---------------------------------------------------------------------------
  // Buffer and link RAMs
  // ---------------------------------------------------------------------------

  top_buffer u_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_top_q),
    .scan_en           (scan_en),
    .enq_data          (enq_data),
    .write_select_next (enq_ready_next),
    .write_wanted      (alloc_wanted),
    .write_found       (alloc_valid),
    .write_bank        (alloc_bank),
    .write_index       (alloc_addr[7:0]),
    .read_next_valid   (bank_read_next),
    .read_next_addr    (read_addr),
    .read_data         (deq_data)
  );

  link_entry_t                       link_entry;
  logic                              push0_valid;
  logic [CELL_ADDR_W-1:0]            push0_addr;
  link_entry_t                       push0_entry;
  logic                              push1_valid;
  logic [CELL_ADDR_W-1:0]            push1_addr;
  link_entry_t                       push1_entry;
  logic [PORTS-1:0]                  splice_valid;
  logic [PORTS-1:0][CELL_ADDR_W-1:0] splice_addr;
  link_entry_t [PORTS-1:0]           splice_entry;
  logic [BANKS-1:0][2:0]             queue_count;

  top_linkram u_linkram (
    .clk          (core_clk),
    .rst_n        (core_rst_top_q),
    .scan_en      (scan_en),
    .read_valid   (link_read_valid),
    .read_addr    (read_addr),
    .read_entry   (link_entry),
    .push0_valid  (push0_valid),
    .push0_addr   (push0_addr),
    .push0_entry  (push0_entry),
    .push1_valid  (push1_valid),
    .push1_addr   (push1_addr),
    .push1_entry  (push1_entry),
    .splice_valid (splice_valid),
    .splice_addr  (splice_addr),
    .splice_entry (splice_entry),
    .queue_count  (queue_count)
  );

  // ---------------------------------------------------------------------------
  // Queue manager and dequeue
  // ---------------------------------------------------------------------------

  logic                              issue_valid;
  logic                              issue_discard;
  logic [2:0]                        issue_port;
  logic                              advance_valid;
  logic                              advance_discard;
  logic [2:0]                        advance_port;
  logic [1:0]                        advance_bin;
  logic [CELL_ADDR_W-1:0]            advance_head;
  logic [PORTS-1:0]                  drain_ready;
  logic [PORTS-1:0]                  drain_single;
  logic [PORTS-1:0][CELL_ADDR_W-1:0] drain_head;
  logic [PORTS-1:0][5:0]             drain_tail_bytes;
  logic [11:0]                       discard_count;
  logic [CELL_ADDR_W-1:0]            discard_head;

  top_qman u_qman (
    .clk              (core_clk),
    .rst_n            (core_rst_top_q),
    .running          (port_running),
    .tx_bin           (cyc_tx_bin),
    .rotate           (rotate_queue),
    .rotate_any       (rotate_any),
    .rotate_first     (rotate_first),
    .drain_before     (drain_before),
    .issue_valid      (issue_valid),
    .issue_discard    (issue_discard),
    .issue_port       (issue_port),
    .advance_valid    (advance_valid),
    .advance_discard  (advance_discard),
    .advance_port     (advance_port),
    .advance_bin      (advance_bin),
    .advance_head     (advance_head),
    .op_valid         (op_valid),
    .op_chain         (op_chain),
    .op_chain_addr    (op_chain_addr),
    .op_chain_next    (op_chain_next),
    .op_append        (op_append),
    .op_discard       (op_discard),
    .op_port          (op_port),
    .op_bin           (op_bin),
    .op_head          (op_head),
    .op_tail          (op_tail),
    .op_cells         (op_cells),
    .op_last_bytes    (op_last_bytes),
    .op_done          (op_done),
    .drain_ready      (drain_ready),
    .drain_single     (drain_single),
    .drain_head       (drain_head),
    .drain_tail_bytes (drain_tail_bytes),
    .discard_count    (discard_count),
    .discard_head     (discard_head),
    .queue_count      (queue_count),
    .push0_valid      (push0_valid),
    .push0_addr       (push0_addr),
    .push0_entry      (push0_entry),
    .push1_valid      (push1_valid),
    .push1_addr       (push1_addr),
    .push1_entry      (push1_entry),
    .splice_valid     (splice_valid),
    .splice_addr      (splice_addr),
    .splice_entry     (splice_entry),
    .ev_overrun       (ev_overrun),
    .ev_overrun_cells (ev_overrun_cells)
  );

  top_dequeue u_dequeue (
    .clk                 (core_clk),
    .rst_n               (core_rst_top_q),
    .running             (port_running),
    .tx_bin              (cyc_tx_bin),
    .boundary_near       (boundary_near),
    .rotate              (rotate),
    .drain_ready         (drain_ready),
    .drain_single        (drain_single),
    .drain_head          (drain_head),
    .drain_tail_bytes    (drain_tail_bytes),
    .discard_count       (discard_count),
    .discard_head        (discard_head),
    .discard_append_next (op_valid && op_append && op_discard),
    .read_yield          (read_yield),
    .issue_valid         (issue_valid),
    .issue_discard       (issue_discard),
    .issue_port          (issue_port),
    .advance_valid       (advance_valid),
    .advance_discard     (advance_discard),
    .advance_port        (advance_port),
    .advance_bin         (advance_bin),
    .advance_head        (advance_head),
    .link_read_valid     (link_read_valid),
    .read_addr           (read_addr),
    .link_entry          (link_entry),
    .bank_read_next      (bank_read_next),
    .free_valid          (free_valid),
    .free_addr           (free_addr),
    .release_valid       (release_valid),
    .release_port        (release_port),
    .deq_valid           (deq_valid),
    .deq_last            (deq_last),
    .deq_bytes           (deq_bytes),
    .deq_bin             (deq_bin),
    .deq_credit          (deq_credit)
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  cqf_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac0_rx_clk),
    .rx_rst_n       (mac0_rx_rst_n),
    .tx_clk         (mac0_tx_clk),
    .tx_rst_n       (mac0_tx_rst_n),
    .mac_rx_valid   (mac0_rx_valid),
    .mac_rx_data    (mac0_rx_data),
    .mac_rx_ctrl    (mac0_rx_ctrl),
    .mac_tx_valid   (mac0_tx_valid),
    .mac_tx_data    (mac0_tx_data),
    .mac_tx_ctrl    (mac0_tx_ctrl),
    .mac_tx_ready   (mac0_tx_ready),
    .enq_valid      (enq_valid[0]),
    .enq_data       (enq_data[0]),
    .enq_first      (enq_first[0]),
    .enq_last       (enq_last[0]),
    .enq_bytes      (enq_bytes[0]),
    .enq_dest       (enq_dest[0]),
    .enq_bin        (enq_bin[0]),
    .enq_drop       (enq_drop[0]),
    .enq_ready      (enq_ready[0]),
    .deq_valid      (deq_valid[0]),
    .deq_data       (deq_data[0]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[0]),
    .cyc_rx_start   (cyc_rx_start[0]),
    .cyc_rx_bin     (cyc_rx_bin[0]),
    .cyc_tx_bin     (cyc_tx_bin[0]),
    .cyc_tx_open    (cyc_tx_open[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cqf_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac1_rx_clk),
    .rx_rst_n       (mac1_rx_rst_n),
    .tx_clk         (mac1_tx_clk),
    .tx_rst_n       (mac1_tx_rst_n),
    .mac_rx_valid   (mac1_rx_valid),
    .mac_rx_data    (mac1_rx_data),
    .mac_rx_ctrl    (mac1_rx_ctrl),
    .mac_tx_valid   (mac1_tx_valid),
    .mac_tx_data    (mac1_tx_data),
    .mac_tx_ctrl    (mac1_tx_ctrl),
    .mac_tx_ready   (mac1_tx_ready),
    .enq_valid      (enq_valid[1]),
    .enq_data       (enq_data[1]),
    .enq_first      (enq_first[1]),
    .enq_last       (enq_last[1]),
    .enq_bytes      (enq_bytes[1]),
    .enq_dest       (enq_dest[1]),
    .enq_bin        (enq_bin[1]),
    .enq_drop       (enq_drop[1]),
    .enq_ready      (enq_ready[1]),
    .deq_valid      (deq_valid[1]),
    .deq_data       (deq_data[1]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[1]),
    .cyc_rx_start   (cyc_rx_start[1]),
    .cyc_rx_bin     (cyc_rx_bin[1]),
    .cyc_tx_bin     (cyc_tx_bin[1]),
    .cyc_tx_open    (cyc_tx_open[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cqf_port u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac2_rx_clk),
    .rx_rst_n       (mac2_rx_rst_n),
    .tx_clk         (mac2_tx_clk),
    .tx_rst_n       (mac2_tx_rst_n),
    .mac_rx_valid   (mac2_rx_valid),
    .mac_rx_data    (mac2_rx_data),
    .mac_rx_ctrl    (mac2_rx_ctrl),
    .mac_tx_valid   (mac2_tx_valid),
    .mac_tx_data    (mac2_tx_data),
    .mac_tx_ctrl    (mac2_tx_ctrl),
    .mac_tx_ready   (mac2_tx_ready),
    .enq_valid      (enq_valid[2]),
    .enq_data       (enq_data[2]),
    .enq_first      (enq_first[2]),
    .enq_last       (enq_last[2]),
    .enq_bytes      (enq_bytes[2]),
    .enq_dest       (enq_dest[2]),
    .enq_bin        (enq_bin[2]),
    .enq_drop       (enq_drop[2]),
    .enq_ready      (enq_ready[2]),
    .deq_valid      (deq_valid[2]),
    .deq_data       (deq_data[2]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[2]),
    .cyc_rx_start   (cyc_rx_start[2]),
    .cyc_rx_bin     (cyc_rx_bin[2]),
    .cyc_tx_bin     (cyc_tx_bin[2]),
    .cyc_tx_open    (cyc_tx_open[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cqf_port u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac3_rx_clk),
    .rx_rst_n       (mac3_rx_rst_n),
    .tx_clk         (mac3_tx_clk),
    .tx_rst_n       (mac3_tx_rst_n),
    .mac_rx_valid   (mac3_rx_valid),
    .mac_rx_data    (mac3_rx_data),
    .mac_rx_ctrl    (mac3_rx_ctrl),
    .mac_tx_valid   (mac3_tx_valid),
    .mac_tx_data    (mac3_tx_data),
    .mac_tx_ctrl    (mac3_tx_ctrl),
    .mac_tx_ready   (mac3_tx_ready),
    .enq_valid      (enq_valid[3]),
    .enq_data       (enq_data[3]),
    .enq_first      (enq_first[3]),
    .enq_last       (enq_last[3]),
    .enq_bytes      (enq_bytes[3]),
    .enq_dest       (enq_dest[3]),
    .enq_bin        (enq_bin[3]),
    .enq_drop       (enq_drop[3]),
    .enq_ready      (enq_ready[3]),
    .deq_valid      (deq_valid[3]),
    .deq_data       (deq_data[3]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[3]),
    .cyc_rx_start   (cyc_rx_start[3]),
    .cyc_rx_bin     (cyc_rx_bin[3]),
    .cyc_tx_bin     (cyc_tx_bin[3]),
    .cyc_tx_open    (cyc_tx_open[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  cqf_port u_port4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac4_rx_clk),
    .rx_rst_n       (mac4_rx_rst_n),
    .tx_clk         (mac4_tx_clk),
    .tx_rst_n       (mac4_tx_rst_n),
    .mac_rx_valid   (mac4_rx_valid),
    .mac_rx_data    (mac4_rx_data),
    .mac_rx_ctrl    (mac4_rx_ctrl),
    .mac_tx_valid   (mac4_tx_valid),
    .mac_tx_data    (mac4_tx_data),
    .mac_tx_ctrl    (mac4_tx_ctrl),
    .mac_tx_ready   (mac4_tx_ready),
    .enq_valid      (enq_valid[4]),
    .enq_data       (enq_data[4]),
    .enq_first      (enq_first[4]),
    .enq_last       (enq_last[4]),
    .enq_bytes      (enq_bytes[4]),
    .enq_dest       (enq_dest[4]),
    .enq_bin        (enq_bin[4]),
    .enq_drop       (enq_drop[4]),
    .enq_ready      (enq_ready[4]),
    .deq_valid      (deq_valid[4]),
    .deq_data       (deq_data[0]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[4]),
    .cyc_rx_start   (cyc_rx_start[4]),
    .cyc_rx_bin     (cyc_rx_bin[4]),
    .cyc_tx_bin     (cyc_tx_bin[4]),
    .cyc_tx_open    (cyc_tx_open[4]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  cqf_port u_port5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac5_rx_clk),
    .rx_rst_n       (mac5_rx_rst_n),
    .tx_clk         (mac5_tx_clk),
    .tx_rst_n       (mac5_tx_rst_n),
    .mac_rx_valid   (mac5_rx_valid),
    .mac_rx_data    (mac5_rx_data),
    .mac_rx_ctrl    (mac5_rx_ctrl),
    .mac_tx_valid   (mac5_tx_valid),
    .mac_tx_data    (mac5_tx_data),
    .mac_tx_ctrl    (mac5_tx_ctrl),
    .mac_tx_ready   (mac5_tx_ready),
    .enq_valid      (enq_valid[5]),
    .enq_data       (enq_data[5]),
    .enq_first      (enq_first[5]),
    .enq_last       (enq_last[5]),
    .enq_bytes      (enq_bytes[5]),
    .enq_dest       (enq_dest[5]),
    .enq_bin        (enq_bin[5]),
    .enq_drop       (enq_drop[5]),
    .enq_ready      (enq_ready[5]),
    .deq_valid      (deq_valid[5]),
    .deq_data       (deq_data[1]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[5]),
    .cyc_rx_start   (cyc_rx_start[5]),
    .cyc_rx_bin     (cyc_rx_bin[5]),
    .cyc_tx_bin     (cyc_tx_bin[5]),
    .cyc_tx_open    (cyc_tx_open[5]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  cqf_port u_port6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac6_rx_clk),
    .rx_rst_n       (mac6_rx_rst_n),
    .tx_clk         (mac6_tx_clk),
    .tx_rst_n       (mac6_tx_rst_n),
    .mac_rx_valid   (mac6_rx_valid),
    .mac_rx_data    (mac6_rx_data),
    .mac_rx_ctrl    (mac6_rx_ctrl),
    .mac_tx_valid   (mac6_tx_valid),
    .mac_tx_data    (mac6_tx_data),
    .mac_tx_ctrl    (mac6_tx_ctrl),
    .mac_tx_ready   (mac6_tx_ready),
    .enq_valid      (enq_valid[6]),
    .enq_data       (enq_data[6]),
    .enq_first      (enq_first[6]),
    .enq_last       (enq_last[6]),
    .enq_bytes      (enq_bytes[6]),
    .enq_dest       (enq_dest[6]),
    .enq_bin        (enq_bin[6]),
    .enq_drop       (enq_drop[6]),
    .enq_ready      (enq_ready[6]),
    .deq_valid      (deq_valid[6]),
    .deq_data       (deq_data[2]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[6]),
    .cyc_rx_start   (cyc_rx_start[6]),
    .cyc_rx_bin     (cyc_rx_bin[6]),
    .cyc_tx_bin     (cyc_tx_bin[6]),
    .cyc_tx_open    (cyc_tx_open[6]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  cqf_port u_port7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .rx_clk         (mac7_rx_clk),
    .rx_rst_n       (mac7_rx_rst_n),
    .tx_clk         (mac7_tx_clk),
    .tx_rst_n       (mac7_tx_rst_n),
    .mac_rx_valid   (mac7_rx_valid),
    .mac_rx_data    (mac7_rx_data),
    .mac_rx_ctrl    (mac7_rx_ctrl),
    .mac_tx_valid   (mac7_tx_valid),
    .mac_tx_data    (mac7_tx_data),
    .mac_tx_ctrl    (mac7_tx_ctrl),
    .mac_tx_ready   (mac7_tx_ready),
    .enq_valid      (enq_valid[7]),
    .enq_data       (enq_data[7]),
    .enq_first      (enq_first[7]),
    .enq_last       (enq_last[7]),
    .enq_bytes      (enq_bytes[7]),
    .enq_dest       (enq_dest[7]),
    .enq_bin        (enq_bin[7]),
    .enq_drop       (enq_drop[7]),
    .enq_ready      (enq_ready[7]),
    .deq_valid      (deq_valid[7]),
    .deq_data       (deq_data[3]),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit[7]),
    .cyc_rx_start   (cyc_rx_start[7]),
    .cyc_rx_bin     (cyc_rx_bin[7]),
    .cyc_tx_bin     (cyc_tx_bin[7]),
    .cyc_tx_open    (cyc_tx_open[7]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

endmodule
