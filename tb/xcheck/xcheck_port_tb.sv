// ============================================================================
// xcheck_port_tb.sv : partition outputs known after reset
// ============================================================================

`timescale 1ns / 1fs

module xcheck_port_tb;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  // Resets are held for eight ring_clk cycles (80 ns), which is 72 core_clk
  // and 31 MAC clock cycles. Checks start CHECK_FROM core cycles after the
  // last reset is released and run to RUN_CYCLES.
  localparam real HOLD_NS    = 80.0;
  localparam int  CHECK_FROM = 0;
  localparam int  RUN_CYCLES = 400;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // cqf_port here is the Yosys conversion of the RTL written by
  // scripts/xcheck.py, because Icarus 13 cannot elaborate the RTL itself.
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n;

  logic         mac_rx_valid;
  logic [63:0]  mac_rx_data;
  logic [7:0]   mac_rx_ctrl;
  logic         mac_tx_valid;
  logic [63:0]  mac_tx_data;
  logic [7:0]   mac_tx_ctrl;
  logic         mac_tx_ready;

  logic         enq_valid;
  logic [511:0] enq_data;
  logic         enq_first;
  logic         enq_last;
  logic [5:0]   enq_bytes;
  logic [2:0]   enq_dest;
  logic [1:0]   enq_bin;
  logic         enq_drop;
  logic         enq_ready;

  logic         deq_valid;
  logic [511:0] deq_data;
  logic         deq_last;
  logic [5:0]   deq_bytes;
  logic [1:0]   deq_bin;
  logic         deq_credit;

  logic         cyc_rx_start;
  logic [1:0]   cyc_rx_bin;
  logic [1:0]   cyc_tx_bin;
  logic         cyc_tx_open;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  cqf_port dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_ctrl    (mac_rx_ctrl),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ctrl    (mac_tx_ctrl),
    .mac_tx_ready   (mac_tx_ready),
    .enq_valid      (enq_valid),
    .enq_data       (enq_data),
    .enq_first      (enq_first),
    .enq_last       (enq_last),
    .enq_bytes      (enq_bytes),
    .enq_dest       (enq_dest),
    .enq_bin        (enq_bin),
    .enq_drop       (enq_drop),
    .enq_ready      (enq_ready),
    .deq_valid      (deq_valid),
    .deq_data       (deq_data),
    .deq_last       (deq_last),
    .deq_bytes      (deq_bytes),
    .deq_bin        (deq_bin),
    .deq_credit     (deq_credit),
    .cyc_rx_start   (cyc_rx_start),
    .cyc_rx_bin     (cyc_rx_bin),
    .cyc_tx_bin     (cyc_tx_bin),
    .cyc_tx_open    (cyc_tx_open),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock starts at its own phase
  initial #0.3 forever #0.5555 core_clk = !core_clk;
  initial #0.7 forever #1.27985 rx_clk = !rx_clk;
  initial #1.3 forever #1.28 tx_clk = !tx_clk;
  initial #2.0 forever #5.0 ring_clk = !ring_clk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // The MAC holds ready low until it sees valid, and the top holds
  // enq_ready low and sends no cells, schedule or ring words.
  initial begin
    mac_rx_valid  = 1'b0;
    mac_rx_data   = '0;
    mac_rx_ctrl   = '0;
    mac_tx_ready  = 1'b0;
    enq_ready     = 1'b0;
    deq_valid     = 1'b0;
    deq_data      = '0;
    deq_last      = 1'b0;
    deq_bytes     = '0;
    deq_bin       = '0;
    cyc_rx_start  = 1'b0;
    cyc_rx_bin    = '0;
    cyc_tx_bin    = '0;
    cyc_tx_open   = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // core_rst_n and ring_rst_n come from the top's synchronizers, so they are
  // released just after an edge of their own clock. The MAC resets are
  // asynchronous and are released after the core reset, away from any edge.
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit mac_released  = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    #(HOLD_NS);
    fork
      begin
        @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
      begin
        #7.43 rx_rst_n = 1'b1;
        #1.61 tx_rst_n = 1'b1;
        mac_released = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int   cycle = -1;
  logic checking = 1'b0;
  logic report = 1'b0;

  // cycle counts core_clk edges from the release of the last reset
  always @(posedge core_clk) begin
    if (core_released && ring_released && mac_released) begin
      cycle <= cycle + 1;
      checking <= cycle + 1 >= CHECK_FROM;
    end
  end

  // Control outputs must be known at every sample. The data buses are
  // registers without reset that load only with their valid, so they are
  // checked only while it is high, which never happens in an idle run:
  // mac_tx_data and mac_tx_ctrl, enq_data with enq_first, enq_last,
  // enq_bytes, enq_dest, enq_bin and enq_drop, and ring_out_data.
  localparam int MONITORS = 11;

  logic [MONITORS-1:0] missed;

  xcheck_monitor #(.NAME("mac_tx_valid")) u_mac_tx_valid (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
    .value (mac_tx_valid), .report (report), .missed (missed[0]));
  xcheck_monitor #(.NAME("enq_valid")) u_enq_valid (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
    .value (enq_valid), .report (report), .missed (missed[1]));
  xcheck_monitor #(.NAME("deq_credit")) u_deq_credit (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
    .value (deq_credit), .report (report), .missed (missed[2]));
  xcheck_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
    .value (ring_out_valid), .report (report), .missed (missed[3]));

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan
    xcheck_monitor #(.NAME("scan_out["), .INDEX(chain), .SUFFIX("]")) u_scan_out (
      .sample_clk (core_clk), .enable (checking), .qualified (1'b0), .qualifier (1'b0),
      .value (scan_out[chain]), .report (report), .missed (missed[4 + chain]));
  end

  // Known while their valid is high
  xcheck_monitor #(.NAME("mac_tx_data and ctrl"), .WIDTH(72)) u_mac_tx_word (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (mac_tx_valid),
    .value ({mac_tx_data, mac_tx_ctrl}), .report (report), .missed (missed[8]));
  xcheck_monitor #(.NAME("enq_data and sideband"), .WIDTH(526)) u_enq_cell (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (enq_valid),
    .value ({enq_data, enq_first, enq_last, enq_bytes, enq_dest, enq_bin, enq_drop}),
    .report (report), .missed (missed[9]));
  xcheck_monitor #(.NAME("ring_out_data"), .WIDTH(16)) u_ring_out_data (
    .sample_clk (core_clk), .enable (checking), .qualified (1'b1), .qualifier (ring_out_valid),
    .value (ring_out_data), .report (report), .missed (missed[10]));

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
    $display("XCHECK level cqf_port outputs %0d unknown %0d checked from core cycle %0d to %0d after the last reset release",
             MONITORS, unknown, CHECK_FROM, RUN_CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #(HOLD_NS + 2000.0);
    $display("XCHECK level cqf_port error: the run did not reach core cycle %0d", RUN_CYCLES);
    $finish;
  end

endmodule
