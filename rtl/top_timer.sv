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
  output logic [PORTS-1:0]       rotate_queue,
  output logic                   rotate_any,
  output logic [PORTS-1:0]       rotate_first,
  output logic [PORTS-1:0][1:0]  drain_before
);

  // Countdown width: T and R are below 2^24 and a start is loaded within 2^24 ns
  localparam int COUNT_W  = 26;
  localparam int EPOCH_LO = 23;

  // Largest time step counted per cycle. At 900 MHz the step is 1 or 2 ns.
  localparam int STEP_MAX = 3;

  // The open level reaches the MAC gate 2.2 to 3.3 ns (timer) plus 3.7 to
  // 6.2 ns (partition) after the close point, so it is lowered this early.
  localparam int GATE_LEAD_NS = 10;

  localparam int TX = 0;
  localparam int RX = 1;

  function automatic logic [1:0] next_bin(input logic [1:0] bin);
    return (bin == 2'd2) ? 2'd0 : bin + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Time register and step
  // ---------------------------------------------------------------------------

  logic [63:0] time_q;
  logic [3:0]  time_delta;
  logic [1:0]  step;

  assign time_delta = time_ns[3:0] - time_q[3:0];

  // A step of 4 to 15 ns is counted as STEP_MAX, so the port's later
  // boundaries fall late by the excess until it is committed again.
  always_ff @(posedge clk) begin
    time_q <= time_ns;
    step   <= (time_delta > 4'(STEP_MAX)) ? 2'(STEP_MAX) : time_delta[1:0];
  end

  // ---------------------------------------------------------------------------
  // Commit, stage 1: selected port's settings
  // ---------------------------------------------------------------------------

  // A ring access commits one port at a time, so one datapath serves all eight
  logic [63:0]              select_start;
  logic [31:0]              select_offset;
  logic [23:0]              select_cycle;
  logic [23:0]              select_guard;

  always_comb begin
    select_start  = '0;
    select_offset = '0;
    select_cycle  = '0;
    select_guard  = '0;
    for (int port = 0; port < PORTS; port++) begin
      select_start  = select_start  | (cfg_start[port]      & {64{cfg_commit[port]}});
      select_offset = select_offset | (cfg_rx_offset[port]  & {32{cfg_commit[port]}});
      select_cycle  = select_cycle  | (cfg_cycle_time[port] & {24{cfg_commit[port]}});
      select_guard  = select_guard  | (cfg_guard[port]      & {24{cfg_commit[port]}});
    end
  end

  logic [PORTS-1:0]         commit_port;
  logic [63:0]              commit_start;
  logic [COUNT_W-1:0]       commit_shift;
  logic [COUNT_W-1:0]       commit_limit;
  logic [23:0]              commit_cycle;
  logic                     commit_guarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_port <= '0;
    end else begin
      commit_port <= cfg_commit;
    end
    if (|cfg_commit) begin
      commit_start   <= select_start;
      commit_shift   <= COUNT_W'(select_offset) + COUNT_W'(RX_LATENCY_NS);
      commit_limit   <= COUNT_W'(select_guard) + COUNT_W'(GATE_LEAD_NS + STEP_MAX);
      commit_cycle   <= select_cycle;
      commit_guarded <= (select_guard != 24'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Commit, stage 2: start check and first distances
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]         load_port;
  logic                     load_late;
  logic                     load_far;
  logic [63-EPOCH_LO:0]     load_epoch;
  logic                     load_guarded;
  logic                     load_shut;
  logic [COUNT_W-1:0]       load_limit;
  logic [1:0][COUNT_W-1:0]  load_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_port <= '0;
    end else begin
      load_port <= commit_port;
    end
    load_late         <= commit_start <= time_q;
    load_far          <= commit_start[63:EPOCH_LO] != time_q[63:EPOCH_LO];
    load_epoch        <= commit_start[63:EPOCH_LO] - 1'b1;
    load_guarded      <= commit_guarded;
    load_shut         <= commit_guarded && commit_limit >= COUNT_W'(commit_cycle);
    load_limit        <= commit_limit;
    load_left[TX]     <= commit_start[COUNT_W-1:0] - time_q[COUNT_W-1:0];
    load_left[RX]     <= commit_start[COUNT_W-1:0] + commit_shift - time_q[COUNT_W-1:0];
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

  one_commit : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (cfg_commit & (cfg_commit - 1'b1)) == '0);
`endif

  // ---------------------------------------------------------------------------
  // Port schedules
  // ---------------------------------------------------------------------------

  // Any port rotating, registered on its own for the operation queue
  logic [PORTS-1:0] rotate_next;

  always_ff @(posedge clk) begin
    rotate_any <= |rotate_next;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic                     running;
    logic                     started;
    logic                     pending;
    logic                     far;
    logic                     rx_active;
    logic                     guarded;
    logic                     shut;
    logic [63-EPOCH_LO:0]     epoch;
    logic [23:0]              period;
    logic [COUNT_W-1:0]       close_limit;
    logic [1:0]               tx_bin_next;
    logic [1:0]               rx_bin_next;

    // Nanoseconds from the previous cycle's registered time to the next
    // transmit and receive boundaries
    logic [1:0][COUNT_W-1:0]  left;
    logic [1:0][COUNT_W-1:0]  left_next;
    logic [1:0]               due;
    logic [1:0]               hit;

    logic                     armed;
    logic                     near;
    logic                     closing;
    logic                     tx_hit;
    logic                     rx_hit;

    assign armed = running || (pending && !far);

    // At a boundary the count is at most a few ns below zero, so the reload
    // adds T to a short signed remainder. A receive boundary already past at
    // the commit leaves at most L + STEP_MAX, well inside 7 bits.
    for (genvar event_index = 0; event_index < 2; event_index++) begin : g_count

      logic [COUNT_W-1:0] minus;
      logic [COUNT_W-1:0] wrapped;

      assign due[event_index]       = $signed(left[event_index]) <= $signed(COUNT_W'(step));
      assign minus                  = left[event_index] - COUNT_W'(step);
      assign wrapped                = COUNT_W'(period) + COUNT_W'($signed(minus[6:0]));
      assign left_next[event_index] = hit[event_index] ? wrapped : minus;

    end

    assign hit[TX] = armed && due[TX];
    assign hit[RX] = rx_active && !far && due[RX];

    assign tx_hit  = hit[TX];
    assign rx_hit  = hit[RX];
    assign near    = $signed(left[TX]) <= $signed(COUNT_W'(step) + COUNT_W'(STEP_MAX));

    // Compared before the step is taken, so the gate closes 0 to STEP_MAX ns
    // ahead of its close point
    assign closing = $signed(left[TX]) <= $signed(close_limit);

    // Counters run free while stopped and modulo 2^26 while the start is far
    always_ff @(posedge clk) begin
      if (load_port[port]) begin
        left[TX]    <= load_left[TX] - COUNT_W'(step);
        left[RX]    <= load_left[RX] - COUNT_W'(step);
        epoch       <= load_epoch;
        period      <= cfg_cycle_time[port];
        close_limit <= load_limit;
      end else begin
        left <= left_next;
      end
    end

    // Rotation flag, whose next value also feeds the any-port flag
    always_comb begin
      rotate_next[port] = rotate[port];
      if (!rst_n || cfg_stop[port] || cfg_commit[port]) begin
        rotate_next[port] = 1'b0;
      end else if (!load_port[port]) begin
        rotate_next[port] = tx_hit;
      end
    end

    always_ff @(posedge clk) begin
      rotate[port] <= rotate_next[port];
    end

    // Copy for the queue manager
    (* keep *)
    always_ff @(posedge clk) begin
      rotate_queue[port] <= rotate_next[port];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running               <= 1'b0;
        started               <= 1'b0;
        pending               <= 1'b0;
        far                   <= 1'b0;
        rx_active             <= 1'b0;
        guarded               <= 1'b0;
        shut                  <= 1'b0;
        port_start_late[port] <= 1'b0;
        cyc_tx_open[port]     <= 1'b0;
        rotate_first[port]    <= 1'b0;
        boundary_near[port]   <= 1'b0;
        cyc_rx_start[port]    <= 1'b0;
        cyc_tx_bin[port]      <= 2'd0;
        cyc_rx_bin[port]      <= 2'd0;
        drain_before[port]    <= 2'd0;
      end else if (cfg_stop[port] || cfg_commit[port]) begin
        running             <= 1'b0;
        pending             <= 1'b0;
        rx_active           <= 1'b0;
        cyc_tx_open[port]   <= 1'b0;
        rotate_first[port]  <= 1'b0;
        boundary_near[port] <= 1'b0;
        cyc_rx_start[port]  <= 1'b0;
      end else if (load_port[port]) begin
        pending               <= !load_late;
        far                   <= !load_late && load_far;
        rx_active             <= !load_late;
        guarded               <= load_guarded;
        shut                  <= load_shut;
        port_start_late[port] <= load_late;
        tx_bin_next           <= cfg_start_index[port];
        rx_bin_next           <= next_bin(next_bin(cfg_start_index[port]));
        cyc_rx_bin[port]      <= next_bin(cfg_start_index[port]);
      end else begin

        // Far start
        if (far && time_q[63:EPOCH_LO] == epoch) begin
          far <= 1'b0;
        end

        // Transmit boundaries. Only the first start after a reset finds no
        // bin that drained before it. A later start, after a stop or a
        // commit, carries what is left in the bin that was draining then.
        rotate_first[port]  <= tx_hit && !started;
        boundary_near[port] <= armed && near;
        if (tx_hit) begin
          running            <= 1'b1;
          started            <= 1'b1;
          pending            <= 1'b0;
          cyc_tx_bin[port]   <= tx_bin_next;
          drain_before[port] <= cyc_tx_bin[port];
          tx_bin_next        <= next_bin(tx_bin_next);
        end

        // Gate
        cyc_tx_open[port] <= !shut && (tx_hit || (running && !(guarded && closing)));

        // Receive boundaries, shifted by the partition's pin-to-bin latency
        cyc_rx_start[port] <= rx_hit;
        if (rx_hit) begin
          cyc_rx_bin[port] <= rx_bin_next;
          rx_bin_next      <= next_bin(rx_bin_next);
        end

      end
    end

    assign port_running[port] = running;
    assign port_pending[port] = pending;

  end

endmodule
