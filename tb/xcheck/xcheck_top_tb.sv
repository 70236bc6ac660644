// ============================================================================
// xcheck_top_tb.sv : top outputs and partition pins known after reset
// ============================================================================

`timescale 1ns / 1fs

module xcheck_top_tb;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  // Resets are held for eight ring_clk cycles (80 ns), which is 72 core_clk
  // and 31 MAC clock cycles. Checks start CHECK_FROM core cycles after the
  // last reset is released and run to RUN_CYCLES.
  localparam real HOLD_NS    = 80.0;
  localparam int  CHECK_FROM = 0;
  localparam int  RUN_CYCLES = 400;
  localparam int  PORTS      = 8;
  localparam int  CHAINS     = 35;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // cqf_top here is the Yosys conversion of the RTL written by
  // scripts/xcheck.py, because Icarus 13 cannot elaborate the RTL itself.
  // The macros are their simulation models.
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [63:0] time_ns;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  logic        rx_clk   [PORTS];
  logic        rx_rst_n [PORTS];
  logic        rx_valid [PORTS];
  logic [63:0] rx_data  [PORTS];
  logic [7:0]  rx_ctrl  [PORTS];
  logic        tx_clk   [PORTS];
  logic        tx_rst_n [PORTS];
  logic        tx_valid [PORTS];
  logic [63:0] tx_data  [PORTS];
  logic [7:0]  tx_ctrl  [PORTS];
  logic        tx_ready [PORTS];

  cqf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .time_ns        (time_ns),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),

    .mac0_rx_clk    (rx_clk[0]),
    .mac0_rx_rst_n  (rx_rst_n[0]),
    .mac0_rx_valid  (rx_valid[0]),
    .mac0_rx_data   (rx_data[0]),
    .mac0_rx_ctrl   (rx_ctrl[0]),
    .mac0_tx_clk    (tx_clk[0]),
    .mac0_tx_rst_n  (tx_rst_n[0]),
    .mac0_tx_valid  (tx_valid[0]),
    .mac0_tx_data   (tx_data[0]),
    .mac0_tx_ctrl   (tx_ctrl[0]),
    .mac0_tx_ready  (tx_ready[0]),

    .mac1_rx_clk    (rx_clk[1]),
    .mac1_rx_rst_n  (rx_rst_n[1]),
    .mac1_rx_valid  (rx_valid[1]),
    .mac1_rx_data   (rx_data[1]),
    .mac1_rx_ctrl   (rx_ctrl[1]),
    .mac1_tx_clk    (tx_clk[1]),
    .mac1_tx_rst_n  (tx_rst_n[1]),
    .mac1_tx_valid  (tx_valid[1]),
    .mac1_tx_data   (tx_data[1]),
    .mac1_tx_ctrl   (tx_ctrl[1]),
    .mac1_tx_ready  (tx_ready[1]),

    .mac2_rx_clk    (rx_clk[2]),
    .mac2_rx_rst_n  (rx_rst_n[2]),
    .mac2_rx_valid  (rx_valid[2]),
    .mac2_rx_data   (rx_data[2]),
    .mac2_rx_ctrl   (rx_ctrl[2]),
    .mac2_tx_clk    (tx_clk[2]),
    .mac2_tx_rst_n  (tx_rst_n[2]),
    .mac2_tx_valid  (tx_valid[2]),
    .mac2_tx_data   (tx_data[2]),
    .mac2_tx_ctrl   (tx_ctrl[2]),
    .mac2_tx_ready  (tx_ready[2]),

    .mac3_rx_clk    (rx_clk[3]),
    .mac3_rx_rst_n  (rx_rst_n[3]),
    .mac3_rx_valid  (rx_valid[3]),
    .mac3_rx_data   (rx_data[3]),
    .mac3_rx_ctrl   (rx_ctrl[3]),
    .mac3_tx_clk    (tx_clk[3]),
    .mac3_tx_rst_n  (tx_rst_n[3]),
    .mac3_tx_valid  (tx_valid[3]),
    .mac3_tx_data   (tx_data[3]),
    .mac3_tx_ctrl   (tx_ctrl[3]),
    .mac3_tx_ready  (tx_ready[3]),

    .mac4_rx_clk    (rx_clk[4]),
    .mac4_rx_rst_n  (rx_rst_n[4]),
    .mac4_rx_valid  (rx_valid[4]),
    .mac4_rx_data   (rx_data[4]),
    .mac4_rx_ctrl   (rx_ctrl[4]),
    .mac4_tx_clk    (tx_clk[4]),
    .mac4_tx_rst_n  (tx_rst_n[4]),
    .mac4_tx_valid  (tx_valid[4]),
    .mac4_tx_data   (tx_data[4]),
    .mac4_tx_ctrl   (tx_ctrl[4]),
    .mac4_tx_ready  (tx_ready[4]),

    .mac5_rx_clk    (rx_clk[5]),
    .mac5_rx_rst_n  (rx_rst_n[5]),
    .mac5_rx_valid  (rx_valid[5]),
    .mac5_rx_data   (rx_data[5]),
    .mac5_rx_ctrl   (rx_ctrl[5]),
    .mac5_tx_clk    (tx_clk[5]),
    .mac5_tx_rst_n  (tx_rst_n[5]),
    .mac5_tx_valid  (tx_valid[5]),
    .mac5_tx_data   (tx_data[5]),
    .mac5_tx_ctrl   (tx_ctrl[5]),
    .mac5_tx_ready  (tx_ready[5]),

    .mac6_rx_clk    (rx_clk[6]),
    .mac6_rx_rst_n  (rx_rst_n[6]),
    .mac6_rx_valid  (rx_valid[6]),
    .mac6_rx_data   (rx_data[6]),
    .mac6_rx_ctrl   (rx_ctrl[6]),
    .mac6_tx_clk    (tx_clk[6]),
    .mac6_tx_rst_n  (tx_rst_n[6]),
    .mac6_tx_valid  (tx_valid[6]),
    .mac6_tx_data   (tx_data[6]),
    .mac6_tx_ctrl   (tx_ctrl[6]),
    .mac6_tx_ready  (tx_ready[6]),

    .mac7_rx_clk    (rx_clk[7]),
    .mac7_rx_rst_n  (rx_rst_n[7]),
    .mac7_rx_valid  (rx_valid[7]),
    .mac7_rx_data   (rx_data[7]),
    .mac7_rx_ctrl   (rx_ctrl[7]),
    .mac7_tx_clk    (tx_clk[7]),
    .mac7_tx_rst_n  (tx_rst_n[7]),
    .mac7_tx_valid  (tx_valid[7]),
    .mac7_tx_data   (tx_data[7]),
    .mac7_tx_ctrl   (tx_ctrl[7]),
    .mac7_tx_ready  (tx_ready[7]),

    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and chip time
  // ==========================================================================

  // Every clock starts at its own phase
  initial #0.3 forever #0.5555 core_clk = !core_clk;
  initial #2.0 forever #5.0 ring_clk = !ring_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_mac_clock
    initial begin
      rx_clk[port] = 1'b0;
      #(0.4 + 0.27 * port);
      forever #1.27985 rx_clk[port] = !rx_clk[port];
    end

    initial begin
      tx_clk[port] = 1'b0;
      #(0.5 + 0.29 * port);
      forever #1.28 tx_clk[port] = !tx_clk[port];
    end
  end

  initial time_ns = '0;

  always @(posedge core_clk) time_ns <= 64'($rtoi($realtime));

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // The MACs hold ready low until they see valid, and the host sends no
  // ring words.
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    for (int port = 0; port < PORTS; port++) begin
      rx_valid[port] = 1'b0;
      rx_data[port]  = '0;
      rx_ctrl[port]  = '0;
      tx_ready[port] = 1'b0;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Every reset pin is synchronized inside, so each is released away from
  // any clock edge. Core and ring go first, then the MAC resets port by port.
  bit released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 1'b0;
      tx_rst_n[port] = 1'b0;
    end
    #(HOLD_NS + 0.17);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      #0.93 rx_rst_n[port] = 1'b1;
      #0.61 tx_rst_n[port] = 1'b1;
    end
    released = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int   cycle = -1;
  logic checking = 1'b0;
  logic report = 1'b0;

  // cycle counts core_clk edges from the release of the last reset
  always @(posedge core_clk) begin
    if (released) begin
      cycle <= cycle + 1;
      checking <= cycle + 1 >= CHECK_FROM;
    end
  end

  // Control outputs must be known at every sample. Data buses are checked
  // only while their valid is high, because they are registers without
  // reset that load only with it: macN_tx_data and macN_tx_ctrl,
  // ring_out_data and ring_data, enq_data with its sideband and deq_data
  // with its sideband. No valid rises in an idle run.

  // Monitor slots: top pins, the ring between nodes, then each partition's
  // pins and last the shared dequeue bus
  localparam int PIN_MONITORS  = 1 + 2 * PORTS + CHAINS + 1;
  localparam int HOPS          = PORTS;
  localparam int RING_BASE     = PIN_MONITORS;
  localparam int PORT_BASE     = RING_BASE + 2 * HOPS;
  localparam int PORT_MONITORS = 9;
  localparam int DEQ_MONITOR   = PORT_BASE + PORT_MONITORS * PORTS;
  localparam int MONITORS      = DEQ_MONITOR + 1;

  logic [MONITORS-1:0] missed;

  // Top pins
  xcheck_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
    .value (ring_out_valid), .report (report), .missed (missed[0]));

  for (genvar port = 0; port < PORTS; port++) begin : g_pins
    xcheck_monitor #(.NAME("mac"), .INDEX(port), .SUFFIX("_tx_valid")) u_tx_valid (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (tx_valid[port]), .report (report), .missed (missed[1 + port]));
    xcheck_monitor #(.NAME("mac"), .INDEX(port), .SUFFIX("_tx_data and ctrl"), .WIDTH(72)) u_tx_word (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (tx_valid[port]),
      .value ({tx_data[port], tx_ctrl[port]}), .report (report), .missed (missed[1 + PORTS + port]));
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan
    xcheck_monitor #(.NAME("scan_out["), .INDEX(chain), .SUFFIX("]")) u_scan_out (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (scan_out[chain]), .report (report), .missed (missed[1 + 2 * PORTS + chain]));
  end

  xcheck_monitor #(.NAME("ring_out_data"), .WIDTH(16)) u_ring_out_data (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (ring_out_valid),
    .value (ring_out_data), .report (report), .missed (missed[PIN_MONITORS - 1]));

  // Ring between nodes: ring_valid[h] leaves the node at hop h, and the
  // last hop's output is the ring_out_valid pin
  for (genvar hop = 0; hop < HOPS; hop++) begin : g_ring
    xcheck_monitor #(.NAME("ring_valid["), .INDEX(hop), .SUFFIX("]")) u_ring_valid (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.ring_valid[hop]), .report (report), .missed (missed[RING_BASE + hop]));
    xcheck_monitor #(.NAME("ring_data["), .INDEX(hop), .SUFFIX("]"), .WIDTH(16)) u_ring_data (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (dut.ring_valid[hop]),
      .value (dut.ring_data[16 * hop +: 16]), .report (report), .missed (missed[RING_BASE + HOPS + hop]));
  end

  // Partition pins. cyc_rx_bin and cyc_tx_bin have no valid, because the
  // partition registers them every cycle.
  for (genvar port = 0; port < PORTS; port++) begin : g_partition
    localparam int BASE = PORT_BASE + PORT_MONITORS * port;

    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".enq_valid")) u_enq_valid (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.enq_valid[port]), .report (report), .missed (missed[BASE + 0]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".enq_ready")) u_enq_ready (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.enq_ready[port]), .report (report), .missed (missed[BASE + 1]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".deq_valid")) u_deq_valid (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.deq_valid[port]), .report (report), .missed (missed[BASE + 2]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".deq_credit")) u_deq_credit (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.deq_credit[port]), .report (report), .missed (missed[BASE + 3]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".cyc_rx_start")) u_cyc_rx_start (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.cyc_rx_start[port]), .report (report), .missed (missed[BASE + 4]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".cyc_rx_bin"), .WIDTH(2)) u_cyc_rx_bin (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.cyc_rx_bin[2 * port +: 2]), .report (report), .missed (missed[BASE + 5]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".cyc_tx_bin"), .WIDTH(2)) u_cyc_tx_bin (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.cyc_tx_bin[2 * port +: 2]), .report (report), .missed (missed[BASE + 6]));
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".cyc_tx_open")) u_cyc_tx_open (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (dut.cyc_tx_open[port]), .report (report), .missed (missed[BASE + 7]));

    // Known while valid is high
    xcheck_monitor #(.NAME("u_port"), .INDEX(port), .SUFFIX(".enq_data and sideband"), .WIDTH(526)) u_enq_cell (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (dut.enq_valid[port]),
      .value ({dut.enq_data[512 * port +: 512], dut.enq_first[port], dut.enq_last[port],
               dut.enq_bytes[6 * port +: 6], dut.enq_dest[3 * port +: 3], dut.enq_bin[2 * port +: 2],
               dut.enq_drop[port]}),
      .report (report), .missed (missed[BASE + 8]));
  end

  // The dequeue bus is shared, so any port's valid qualifies all four of
  // its column copies
  xcheck_monitor #(.NAME("deq_data and sideband"), .WIDTH(2057)) u_deq_cell (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (|dut.deq_valid),
    .value ({dut.deq_data, dut.deq_last, dut.deq_bytes, dut.deq_bin}), .report (report),
    .missed (missed[DEQ_MONITOR]));

  // ==========================================================================
  // Result
  // ==========================================================================

  // Counted by a loop, because Icarus 13 miscounts $countones of some vectors
  initial begin
    int unknown;
    wait (cycle == RUN_CYCLES);
    report = 1'b1;
    #0.01;
    unknown = 0;
    for (int index = 0; index < MONITORS; index++) begin
      if (missed[index] !== 1'b0) unknown++;
    end
    $display("XCHECK level cqf_top outputs %0d unknown %0d checked from core cycle %0d to %0d after the last reset release",
             MONITORS, unknown, CHECK_FROM, RUN_CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #(HOLD_NS + 2000.0);
    $display("XCHECK level cqf_top error: the run did not reach core cycle %0d", RUN_CYCLES);
    $finish;
  end

endmodule
