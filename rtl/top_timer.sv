// ============================================================================
// top_timer.sv : chip time capture and per-port cycle schedules
// ============================================================================

module top_timer
  import cqf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            time_ns,

  // Configuration, read at commit
  input  logic [PORTS-1:0]       cfg_commit,
  input  logic [PORTS-1:0]       cfg_stop,
  input  logic [PORTS-1:0][63:0] cfg_start,
  input  logic [PORTS-1:0][1:0]  cfg_start_index,
  input  logic [PORTS-1:0][23:0] cfg_cycle_time,
  input  logic [PORTS-1:0][31:0] cfg_rx_offset,
  input  logic [PORTS-1:0][23:0] cfg_guard,

  // Status
  output logic [PORTS-1:0]       port_running,
  output logic [PORTS-1:0]       port_pending,
  output logic [PORTS-1:0]       port_start_late,

  // Schedule to the partitions
  output logic [PORTS-1:0]       cyc_rx_start,
  output logic [PORTS-1:0][1:0]  cyc_rx_bin,
  output logic [PORTS-1:0][1:0]  cyc_tx_bin,
  output logic [PORTS-1:0]       cyc_tx_open,

  // Boundary flags to queue manager and dequeue
  output logic [PORTS-1:0]       boundary_near,
  output logic [PORTS-1:0]       rotate,
  output logic [PORTS-1:0]       rotate_first
);

  function automatic logic [1:0] next_bin(input logic [1:0] bin);
    return (bin == 2'd2) ? 2'd0 : bin + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Time register
  // ---------------------------------------------------------------------------

  logic [63:0] time_q;
  logic [63:0] time_ahead_q;
  logic [1:0]  time_previous;
  logic [1:0]  time_step;

  always_ff @(posedge clk) begin
    time_q        <= time_ns;
    time_ahead_q  <= time_ns + 64'd2;
    time_previous <= time_q[1:0];
  end

  assign time_step = time_q[1:0] - time_previous;

  // ---------------------------------------------------------------------------
  // Start check
  // ---------------------------------------------------------------------------

  // A ring access commits one port at a time, so one compare serves all eight
  logic [63:0] commit_start;
  logic        start_late;

  always_comb begin
    commit_start = '0;
    for (int port = 0; port < PORTS; port++) begin
      commit_start = commit_start | (cfg_start[port] & {64{cfg_commit[port]}});
    end
  end

  assign start_late = commit_start <= time_q;

  one_commit : assert property (@(posedge clk) disable iff (!rst_n)
    (cfg_commit & (cfg_commit - 1'b1)) == '0);

  // ---------------------------------------------------------------------------
  // Port schedules
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic        running;
    logic        pending;
    logic        rx_active;
    logic [63:0] next_tx;
    logic [63:0] next_rx;
    logic [23:0] period;
    logic [23:0] open_span;
    logic [24:0] open_left;
    logic [24:0] open_now;
    logic [1:0]  tx_bin_next;
    logic [1:0]  rx_bin_next;
    logic        near;
    logic [1:0]  past;
    logic        tx_hit;
    logic        rx_hit;
    logic [63:0] rx_sum;

    // One compare against time_q + 2 serves both flags. Time moves at most
    // 2 ns a cycle, so once near is set time_q + 2 - next_tx is 0 to 3 and
    // its two low bits tell whether the boundary itself is reached.
    assign near   = time_ahead_q >= next_tx;
    assign past   = time_ahead_q[1:0] - next_tx[1:0];
    assign tx_hit = (running || pending) && near && past[1];
    assign rx_hit = rx_active && (time_q >= next_rx);

    // Receive boundary adder, shared with the commit
    logic [31:0] rx_shift;
    logic [63:0] rx_base;
    logic [63:0] rx_step;

    assign rx_shift = cfg_rx_offset[port] + 32'(RX_LATENCY_NS);
    assign rx_base  = cfg_commit[port] ? cfg_start[port] : next_rx;
    assign rx_step  = cfg_commit[port] ? {{32{rx_shift[31]}}, rx_shift} : {40'd0, period};
    assign rx_sum   = rx_base + rx_step;

    // Gate countdown in ns, exact because time_q moves by time_step
    assign open_now = open_left - {23'd0, time_step};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running               <= 1'b0;
        pending               <= 1'b0;
        rx_active             <= 1'b0;
        port_start_late[port] <= 1'b0;
        cyc_tx_open[port]     <= 1'b0;
        rotate[port]          <= 1'b0;
        rotate_first[port]    <= 1'b0;
        boundary_near[port]   <= 1'b0;
        cyc_rx_start[port]    <= 1'b0;
        cyc_tx_bin[port]      <= 2'd0;
        cyc_rx_bin[port]      <= 2'd0;
      end else if (cfg_stop[port]) begin
        running             <= 1'b0;
        pending             <= 1'b0;
        rx_active           <= 1'b0;
        cyc_tx_open[port]   <= 1'b0;
        rotate[port]        <= 1'b0;
        rotate_first[port]  <= 1'b0;
        boundary_near[port] <= 1'b0;
        cyc_rx_start[port]  <= 1'b0;
      end else if (cfg_commit[port]) begin
        running               <= 1'b0;
        pending               <= !start_late;
        rx_active             <= !start_late;
        port_start_late[port] <= start_late;
        cyc_tx_open[port]     <= 1'b0;
        rotate[port]          <= 1'b0;
        rotate_first[port]    <= 1'b0;
        boundary_near[port]   <= 1'b0;
        cyc_rx_start[port]    <= 1'b0;
        next_tx               <= cfg_start[port];
        tx_bin_next           <= cfg_start_index[port];
        period                <= cfg_cycle_time[port];
        open_span             <= cfg_cycle_time[port] - cfg_guard[port];
        next_rx               <= rx_sum;
        rx_bin_next           <= next_bin(next_bin(cfg_start_index[port]));
        cyc_rx_bin[port]      <= next_bin(cfg_start_index[port]);
      end else begin

        // Transmit boundaries
        rotate[port]        <= tx_hit;
        rotate_first[port]  <= tx_hit && pending;
        boundary_near[port] <= (running || pending) && near;
        cyc_tx_open[port]   <= tx_hit || (running && !open_now[24] && open_now != 25'd0);
        open_left           <= tx_hit ? {1'b0, open_span} - {23'd0, past - 2'd2} : open_now;
        if (tx_hit) begin
          running          <= 1'b1;
          pending          <= 1'b0;
          cyc_tx_bin[port] <= tx_bin_next;
          tx_bin_next      <= next_bin(tx_bin_next);
          next_tx          <= next_tx + {40'd0, period};
        end

        // Receive boundaries, shifted by the partition's pin-to-parse latency
        cyc_rx_start[port] <= rx_hit;
        if (rx_hit) begin
          cyc_rx_bin[port] <= rx_bin_next;
          rx_bin_next      <= next_bin(rx_bin_next);
          next_rx          <= rx_sum;
        end

      end
    end

    assign port_running[port] = running;
    assign port_pending[port] = pending;

  end

endmodule
