// ============================================================================
// cqf_port.sv : port partition
// ============================================================================

module cqf_port
  import cqf_pkg::*;
#(
  parameter int STREAM_ENTRIES = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,

  // MAC receive
  input  logic                        mac_rx_valid,
  input  logic [63:0]                 mac_rx_data,
  input  logic [7:0]                  mac_rx_ctrl,

  // MAC transmit
  output logic                        mac_tx_valid,
  output logic [63:0]                 mac_tx_data,
  output logic [7:0]                  mac_tx_ctrl,
  input  logic                        mac_tx_ready,

  // Enqueue cell bus
  output logic                        enq_valid,
  output logic [CELL_BITS-1:0]        enq_data,
  output logic                        enq_first,
  output logic                        enq_last,
  output logic [5:0]                  enq_bytes,
  output logic [2:0]                  enq_dest,
  output logic [1:0]                  enq_bin,
  output logic                        enq_drop,
  input  logic                        enq_ready,

  // Dequeue cell bus
  input  logic                        deq_valid,
  input  logic [CELL_BITS-1:0]        deq_data,
  input  logic                        deq_last,
  input  logic [5:0]                  deq_bytes,
  input  logic [1:0]                  deq_bin,
  output logic                        deq_credit,

  // Cycle schedule
  input  logic                        cyc_rx_start,
  input  logic [1:0]                  cyc_rx_bin,
  input  logic [1:0]                  cyc_tx_bin,
  input  logic                        cyc_tx_open,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Scan
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // core_rst_n comes from the top's synchronizer across the die, so it is
  // registered here to keep the long wire off every functional path.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  localparam int INDEX_W = 5;

  // ==========================================================================
  // Resets and schedule inputs
  // ==========================================================================

  logic       rx_rst_sync_n;
  logic       tx_rst_sync_n;
  logic       rx_start;
  logic [1:0] rx_bin;
  logic [1:0] tx_bin;
  logic       tx_open;

  cqf_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_rst_sync_n)
  );

  cqf_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .async_rst_n (tx_rst_n),
    .sync_rst_n  (tx_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_start <= 1'b0;
      rx_bin   <= '0;
      tx_bin   <= '0;
      tx_open  <= 1'b0;
    end else begin
      rx_start <= cyc_rx_start;
      rx_bin   <= cyc_rx_bin;
      tx_bin   <= cyc_tx_bin;
      tx_open  <= cyc_tx_open;
    end
  end

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic        rx_fifo_write;
  logic [70:0] rx_fifo_in;
  logic        rx_fifo_full;
  logic        rx_fifo_almost_full;
  logic        rx_held;
  logic        rx_fifo_read;
  logic        rx_fifo_valid;
  logic [70:0] rx_fifo_out;
  logic        rx_core_held;

  port_rx_mac u_rx_mac (
    .rx_clk           (rx_clk),
    .rx_held          (rx_held),
    .mac_rx_valid     (mac_rx_valid),
    .mac_rx_data      (mac_rx_data),
    .mac_rx_ctrl      (mac_rx_ctrl),
    .fifo_write       (rx_fifo_write),
    .fifo_word        (rx_fifo_in),
    .fifo_full        (rx_fifo_full),
    .fifo_almost_full (rx_fifo_almost_full)
  );

  // A side keeps its cleared pointer for longer than one far clock period
  // before it leaves reset: 1 x 2.56 ns on the MAC side, 3 x 1.111 ns on
  // the core side. The receive side has no use for the far side's reset.
  /* verilator lint_off PINCONNECTEMPTY */
  cqf_async_fifo #(
    .WIDTH        (71),
    .DEPTH        (8),
    .WRITE_SETTLE (1),
    .READ_SETTLE  (3)
  ) u_rx_fifo (
    .write_clk         (rx_clk),
    .write_rst_n       (rx_rst_sync_n),
    .write_enable      (rx_fifo_write),
    .write_data        (rx_fifo_in),
    .write_full        (rx_fifo_full),
    .write_almost_full (rx_fifo_almost_full),
    .write_held        (rx_held),
    .read_clk          (core_clk),
    .read_rst_n        (core_reset_n),
    .read_enable       (rx_fifo_read),
    .read_valid        (rx_fifo_valid),
    .read_data         (rx_fifo_out),
    .read_held         (rx_core_held),
    .read_far_stopped  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        pack_ready;
  logic        word_write;
  logic [2:0]  word_slot;
  logic [63:0] word_data;
  logic        cell_close;
  logic        close_last;
  logic [5:0]  close_bytes;
  logic        frame_start;
  logic [1:0]  frame_bin;
  logic [47:0] frame_da;
  logic [11:0] frame_vlan;
  logic        header_valid;
  logic        frame_end;
  logic        end_truncated;
  logic        end_error;
  logic [10:0] end_bytes;
  logic        ev_rx_frame;

  port_rx_parse u_rx_parse (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .rx_held       (rx_core_held),
    .fifo_valid    (rx_fifo_valid),
    .fifo_word     (rx_fifo_out),
    .fifo_read     (rx_fifo_read),
    .rx_bin        (rx_bin),
    .pack_ready    (pack_ready),
    .word_write    (word_write),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .cell_close    (cell_close),
    .close_last    (close_last),
    .close_bytes   (close_bytes),
    .frame_start   (frame_start),
    .frame_bin     (frame_bin),
    .frame_da      (frame_da),
    .frame_vlan    (frame_vlan),
    .header_valid  (header_valid),
    .frame_end     (frame_end),
    .end_truncated (end_truncated),
    .end_error     (end_error),
    .end_bytes     (end_bytes),
    .ev_rx_frame   (ev_rx_frame)
  );

  // ==========================================================================
  // Classification and packing
  // ==========================================================================

  logic               stream_write;
  logic [INDEX_W-1:0] stream_index;
  logic [47:0]        stream_da;
  logic [11:0]        stream_vlan;
  logic [2:0]         stream_egress;
  logic               stream_valid;
  logic [23:0]        stream_budget;
  logic [INDEX_W-1:0] stream_read_index;
  logic [47:0]        stream_read_da;
  logic [11:0]        stream_read_vlan;
  logic [2:0]         stream_read_egress;
  logic               stream_read_valid;
  logic [23:0]        stream_read_budget;
  logic               match_known;
  logic               match_hit;
  logic [2:0]         frame_egress;
  logic               verdict_known;
  logic               verdict_drop;
  logic               ev_fwd_frame;
  logic               ev_drop_no_match;
  logic               ev_drop_mac_error;
  logic               ev_drop_over_budget;
  logic               ev_drop_truncated;

  port_classify #(
    .STREAM_ENTRIES (STREAM_ENTRIES),
    .INDEX_W        (INDEX_W)
  ) u_classify (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .rx_start            (rx_start),
    .frame_start         (frame_start),
    .frame_da            (frame_da),
    .frame_vlan          (frame_vlan),
    .header_valid        (header_valid),
    .frame_end           (frame_end),
    .end_truncated       (end_truncated),
    .end_error           (end_error),
    .end_bytes           (end_bytes),
    .stream_write        (stream_write),
    .stream_index        (stream_index),
    .stream_da           (stream_da),
    .stream_vlan         (stream_vlan),
    .stream_egress       (stream_egress),
    .stream_valid        (stream_valid),
    .stream_budget       (stream_budget),
    .stream_read_index   (stream_read_index),
    .stream_read_da      (stream_read_da),
    .stream_read_vlan    (stream_read_vlan),
    .stream_read_egress  (stream_read_egress),
    .stream_read_valid   (stream_read_valid),
    .stream_read_budget  (stream_read_budget),
    .match_known         (match_known),
    .match_hit           (match_hit),
    .frame_egress        (frame_egress),
    .verdict_known       (verdict_known),
    .verdict_drop        (verdict_drop),
    .ev_fwd_frame        (ev_fwd_frame),
    .ev_drop_no_match    (ev_drop_no_match),
    .ev_drop_mac_error   (ev_drop_mac_error),
    .ev_drop_over_budget (ev_drop_over_budget),
    .ev_drop_truncated   (ev_drop_truncated)
  );

  port_pack u_pack (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .pack_ready    (pack_ready),
    .word_write    (word_write),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .cell_close    (cell_close),
    .close_last    (close_last),
    .close_bytes   (close_bytes),
    .frame_start   (frame_start),
    .frame_bin     (frame_bin),
    .match_known   (match_known),
    .match_hit     (match_hit),
    .frame_egress  (frame_egress),
    .verdict_known (verdict_known),
    .verdict_drop  (verdict_drop),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_first     (enq_first),
    .enq_last      (enq_last),
    .enq_bytes     (enq_bytes),
    .enq_dest      (enq_dest),
    .enq_bin       (enq_bin),
    .enq_drop      (enq_drop),
    .enq_ready     (enq_ready)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic        tx_core_held;
  logic        tx_fifo_full;
  logic        tx_fifo_write;
  logic [68:0] tx_fifo_in;
  logic        tx_held;
  logic        tx_core_stopped;
  logic        tx_sent_toggle;
  logic        tx_fifo_read;
  logic        tx_fifo_valid;
  logic [68:0] tx_fifo_out;
  logic        ev_tx_frame;
  logic        ev_drop_tag;
  logic        ev_drop_tx_reset;

  port_tx_cells u_tx_cells (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .deq_valid        (deq_valid),
    .deq_data         (deq_data),
    .deq_last         (deq_last),
    .deq_bytes        (deq_bytes),
    .deq_bin          (deq_bin),
    .deq_credit       (deq_credit),
    .tx_bin           (tx_bin),
    .tx_held          (tx_core_held),
    .sent_toggle      (tx_sent_toggle),
    .fifo_full        (tx_fifo_full),
    .fifo_write       (tx_fifo_write),
    .fifo_word        (tx_fifo_in),
    .ev_tx_frame      (ev_tx_frame),
    .ev_drop_tag      (ev_drop_tag),
    .ev_drop_tx_reset (ev_drop_tx_reset)
  );

  // The almost-full flag has no use on the transmit side
  /* verilator lint_off PINCONNECTEMPTY */
  cqf_async_fifo #(
    .WIDTH        (69),
    .DEPTH        (16),
    .WRITE_SETTLE (3),
    .READ_SETTLE  (1)
  ) u_tx_fifo (
    .write_clk         (core_clk),
    .write_rst_n       (core_reset_n),
    .write_enable      (tx_fifo_write),
    .write_data        (tx_fifo_in),
    .write_full        (tx_fifo_full),
    .write_almost_full (),
    .write_held        (tx_core_held),
    .read_clk          (tx_clk),
    .read_rst_n        (tx_rst_sync_n),
    .read_enable       (tx_fifo_read),
    .read_valid        (tx_fifo_valid),
    .read_data         (tx_fifo_out),
    .read_held         (tx_held),
    .read_far_stopped  (tx_core_stopped)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  port_tx_mac u_tx_mac (
    .tx_clk         (tx_clk),
    .tx_held        (tx_held),
    .core_stopped   (tx_core_stopped),
    .gate_open_core (tx_open),
    .fifo_valid     (tx_fifo_valid),
    .fifo_word      (tx_fifo_out),
    .fifo_read      (tx_fifo_read),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ctrl    (mac_tx_ctrl),
    .mac_tx_ready   (mac_tx_ready),
    .sent_toggle    (tx_sent_toggle)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  port_ring #(
    .STREAM_ENTRIES (STREAM_ENTRIES),
    .INDEX_W        (INDEX_W)
  ) u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .stream_write        (stream_write),
    .stream_index        (stream_index),
    .stream_da           (stream_da),
    .stream_vlan         (stream_vlan),
    .stream_egress       (stream_egress),
    .stream_valid        (stream_valid),
    .stream_budget       (stream_budget),
    .stream_read_index   (stream_read_index),
    .stream_read_da      (stream_read_da),
    .stream_read_vlan    (stream_read_vlan),
    .stream_read_egress  (stream_read_egress),
    .stream_read_valid   (stream_read_valid),
    .stream_read_budget  (stream_read_budget),
    .rx_side_in_reset    (rx_core_held),
    .tx_side_in_reset    (tx_core_held),
    .ev_rx_frame         (ev_rx_frame),
    .ev_fwd_frame        (ev_fwd_frame),
    .ev_drop_no_match    (ev_drop_no_match),
    .ev_drop_mac_error   (ev_drop_mac_error),
    .ev_drop_over_budget (ev_drop_over_budget),
    .ev_drop_truncated   (ev_drop_truncated),
    .ev_tx_frame         (ev_tx_frame),
    .ev_drop_tag         (ev_drop_tag),
    .ev_drop_tx_reset    (ev_drop_tx_reset)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
