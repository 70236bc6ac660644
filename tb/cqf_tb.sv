// ============================================================================
// cqf_tb.sv : self-checking testbench of the engine
// ============================================================================

module cqf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and fixed figures
  // --------------------------------------------------------------------------

  localparam int PORTS        = 8;
  localparam int RX_RECORDS   = 8192;
  localparam int TX_RECORDS   = 8192;
  localparam int OP_RECORDS   = 2048;
  localparam int IDS          = 16384;
  localparam int FRAME_BYTES  = 2048;
  localparam int MAX_ERRORS   = 20;

  localparam real RX_PERIOD   = 2.5597;
  localparam real TX_PERIOD   = 2.56;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 2.0;
  localparam int  RING_TIMEOUT_NS = 1500;
  localparam int  WAIT_SLACK_NS   = 50;

  // Control operations
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WAIT       = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h02;
  localparam logic [7:0] OP_READ       = 8'h03;
  localparam logic [7:0] OP_POLL       = 8'h04;
  localparam logic [7:0] OP_RESET      = 8'h05;
  localparam logic [7:0] OP_RX_CLOCK   = 8'h06;
  localparam logic [7:0] OP_TX_MODE    = 8'h07;
  localparam logic [7:0] OP_FIGURE     = 8'h08;
  localparam logic [7:0] OP_GATE       = 8'h09;
  localparam logic [7:0] OP_DRAIN      = 8'h0B;
  localparam logic [7:0] OP_SUM        = 8'h0C;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h0D;
  localparam logic [7:0] OP_BOUNDARY   = 8'h0E;

  // Ring status, and the status mask bit for a lost packet
  localparam int STATUS_LOST = 3;

  // Transmit ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_PACED  = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_FOLLOW = 3;
  localparam int READY_SLOW   = 4;

  // Frame and expectation flags
  localparam int FLAG_ERROR  = 0;
  localparam int FLAG_NO_EOF = 1;
  localparam int FLAG_TAGGED = 2;
  localparam int EXPECT_MUST = 0;
  localparam int EXPECT_ALT  = 1;
  localparam int EXPECT_FREE = 2;

  localparam real ORDER_FUZZ_NS = 40.0;

  // A frame started this soon after a reset of its path is reached may be cut
  localparam real CUT_REACH_NS = 50.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] time_ns;
  logic        ring_clk;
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
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .time_ns         (time_ns),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),

    .mac0_rx_clk     (rx_clk[0]),
    .mac0_rx_rst_n   (rx_rst_n[0]),
    .mac0_rx_valid   (rx_valid[0]),
    .mac0_rx_data    (rx_data[0]),
    .mac0_rx_ctrl    (rx_ctrl[0]),
    .mac0_tx_clk     (tx_clk[0]),
    .mac0_tx_rst_n   (tx_rst_n[0]),
    .mac0_tx_valid   (tx_valid[0]),
    .mac0_tx_data    (tx_data[0]),
    .mac0_tx_ctrl    (tx_ctrl[0]),
    .mac0_tx_ready   (tx_ready[0]),

    .mac1_rx_clk     (rx_clk[1]),
    .mac1_rx_rst_n   (rx_rst_n[1]),
    .mac1_rx_valid   (rx_valid[1]),
    .mac1_rx_data    (rx_data[1]),
    .mac1_rx_ctrl    (rx_ctrl[1]),
    .mac1_tx_clk     (tx_clk[1]),
    .mac1_tx_rst_n   (tx_rst_n[1]),
    .mac1_tx_valid   (tx_valid[1]),
    .mac1_tx_data    (tx_data[1]),
    .mac1_tx_ctrl    (tx_ctrl[1]),
    .mac1_tx_ready   (tx_ready[1]),

    .mac2_rx_clk     (rx_clk[2]),
    .mac2_rx_rst_n   (rx_rst_n[2]),
    .mac2_rx_valid   (rx_valid[2]),
    .mac2_rx_data    (rx_data[2]),
    .mac2_rx_ctrl    (rx_ctrl[2]),
    .mac2_tx_clk     (tx_clk[2]),
    .mac2_tx_rst_n   (tx_rst_n[2]),
    .mac2_tx_valid   (tx_valid[2]),
    .mac2_tx_data    (tx_data[2]),
    .mac2_tx_ctrl    (tx_ctrl[2]),
    .mac2_tx_ready   (tx_ready[2]),

    .mac3_rx_clk     (rx_clk[3]),
    .mac3_rx_rst_n   (rx_rst_n[3]),
    .mac3_rx_valid   (rx_valid[3]),
    .mac3_rx_data    (rx_data[3]),
    .mac3_rx_ctrl    (rx_ctrl[3]),
    .mac3_tx_clk     (tx_clk[3]),
    .mac3_tx_rst_n   (tx_rst_n[3]),
    .mac3_tx_valid   (tx_valid[3]),
    .mac3_tx_data    (tx_data[3]),
    .mac3_tx_ctrl    (tx_ctrl[3]),
    .mac3_tx_ready   (tx_ready[3]),

    .mac4_rx_clk     (rx_clk[4]),
    .mac4_rx_rst_n   (rx_rst_n[4]),
    .mac4_rx_valid   (rx_valid[4]),
    .mac4_rx_data    (rx_data[4]),
    .mac4_rx_ctrl    (rx_ctrl[4]),
    .mac4_tx_clk     (tx_clk[4]),
    .mac4_tx_rst_n   (tx_rst_n[4]),
    .mac4_tx_valid   (tx_valid[4]),
    .mac4_tx_data    (tx_data[4]),
    .mac4_tx_ctrl    (tx_ctrl[4]),
    .mac4_tx_ready   (tx_ready[4]),

    .mac5_rx_clk     (rx_clk[5]),
    .mac5_rx_rst_n   (rx_rst_n[5]),
    .mac5_rx_valid   (rx_valid[5]),
    .mac5_rx_data    (rx_data[5]),
    .mac5_rx_ctrl    (rx_ctrl[5]),
    .mac5_tx_clk     (tx_clk[5]),
    .mac5_tx_rst_n   (tx_rst_n[5]),
    .mac5_tx_valid   (tx_valid[5]),
    .mac5_tx_data    (tx_data[5]),
    .mac5_tx_ctrl    (tx_ctrl[5]),
    .mac5_tx_ready   (tx_ready[5]),

    .mac6_rx_clk     (rx_clk[6]),
    .mac6_rx_rst_n   (rx_rst_n[6]),
    .mac6_rx_valid   (rx_valid[6]),
    .mac6_rx_data    (rx_data[6]),
    .mac6_rx_ctrl    (rx_ctrl[6]),
    .mac6_tx_clk     (tx_clk[6]),
    .mac6_tx_rst_n   (tx_rst_n[6]),
    .mac6_tx_valid   (tx_valid[6]),
    .mac6_tx_data    (tx_data[6]),
    .mac6_tx_ctrl    (tx_ctrl[6]),
    .mac6_tx_ready   (tx_ready[6]),

    .mac7_rx_clk     (rx_clk[7]),
    .mac7_rx_rst_n   (rx_rst_n[7]),
    .mac7_rx_valid   (rx_valid[7]),
    .mac7_rx_data    (rx_data[7]),
    .mac7_rx_ctrl    (rx_ctrl[7]),
    .mac7_tx_clk     (tx_clk[7]),
    .mac7_tx_rst_n   (tx_rst_n[7]),
    .mac7_tx_valid   (tx_valid[7]),
    .mac7_tx_data    (tx_data[7]),
    .mac7_tx_ctrl    (tx_ctrl[7]),
    .mac7_tx_ready   (tx_ready[7]),

    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and expected results
  // --------------------------------------------------------------------------

  logic [159:0] rx_mem [RX_RECORDS];
  logic [159:0] tx_mem [TX_RECORDS];
  logic [159:0] op_mem [OP_RECORDS];

  int          id_record   [IDS];
  logic [7:0]  expect_mask [IDS];
  logic [3:0]  expect_flags[IDS];
  longint      expect_drain[IDS];
  longint      expect_latest[IDS];
  longint      expect_append[IDS];
  longint      expect_cycle[IDS];
  bit          seen        [IDS];
  int          must_total;
  int          must_seen;
  string       test_name;
  bit          loaded = 1'b0;

  int          errors;
  string       first_error;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = message;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  function automatic string case_file(input string name);
    return $sformatf("tests/cases/%s/%s", test_name, name);
  endfunction

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < RX_RECORDS; i++) rx_mem[i] = '0;
    for (int i = 0; i < TX_RECORDS; i++) tx_mem[i] = '0;
    for (int i = 0; i < OP_RECORDS; i++) op_mem[i] = '0;
    for (int i = 0; i < IDS; i++) begin
      id_record[i] = -1;
      expect_mask[i] = '0;
      expect_flags[i] = '0;
      expect_drain[i] = 0;
      expect_latest[i] = 0;
      expect_append[i] = 0;
      expect_cycle[i] = 0;
      seen[i] = 1'b0;
    end
    $readmemh(case_file("rx.mem"), rx_mem);
    $readmemh(case_file("tx.mem"), tx_mem);
    $readmemh(case_file("control.mem"), op_mem);

    for (int r = 0; r < RX_RECORDS; r++) begin
      if (rx_mem[r][135:124] != 0) id_record[rx_mem[r][151:136]] = r;
    end
    must_total = 0;
    for (int r = 0; r < TX_RECORDS; r++) begin
      int id;
      id = int'(tx_mem[r][159:144]);
      if (id == 0) continue;
      expect_mask[id]   = tx_mem[r][143:136];
      expect_flags[id]  = tx_mem[r][135:132];
      expect_drain[id]  = longint'(tx_mem[r][127:96]);
      expect_latest[id] = longint'(tx_mem[r][95:64]);
      expect_append[id] = longint'(tx_mem[r][63:32]);
      expect_cycle[id]  = longint'(tx_mem[r][31:8]);
      if (tx_mem[r][132]) must_total++;
    end
    if (op_mem[0][159:152] == OP_END) begin
      $display("BENCH FAIL no control records for test %s", test_name);
      $finish;
    end
    loaded = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks and chip time
  // --------------------------------------------------------------------------

  real    core_period;
  real    core_period_next;
  real    core_base;
  longint core_base_edge;
  longint core_edges;
  longint ring_edges;
  bit     core_run;

  // A held core clock skips its rising edges, so time_ns jumps when it
  // returns. A new period is taken up after a falling edge.
  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_next = 0.0;
    core_clk = 1'b0;
    core_base = 0.3;
    core_base_edge = 0;
    core_edges = 0;
    core_run = 1'b1;
    forever begin
      #(core_base + (core_edges - core_base_edge) * core_period - $realtime);
      if (core_run) core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      core_edges++;
      if (core_period_next != 0.0) begin
        core_base = core_base + (core_edges - core_base_edge) * core_period;
        core_base_edge = core_edges;
        core_period = core_period_next;
        core_period_next = 0.0;
      end
    end
  end

  always @(posedge core_clk) time_ns <= 64'($rtoi($realtime));

  initial begin
    ring_clk = 1'b0;
    ring_edges = 0;
    forever begin
      #(RING_PHASE + ring_edges * RING_PERIOD - $realtime);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      ring_edges++;
    end
  end

  // Receive clocks tick on time while stopped, so the drivers keep their slots.
  // Stimulus changes at the falling edge: Verilator lets a process resumed by a
  // rising edge update its nonblocking targets before the design samples them.
  // Even and odd ports share two phases per MAC clock, because every distinct
  // edge time costs a full evaluation and eight phases halve the speed.
  // A clock stopped in hold mode keeps the word on the pins until a rising
  // edge takes it, so a frame in progress goes on where it stopped.
  bit     rx_run  [PORTS];
  bit     rx_hold [PORTS];
  bit     rx_taken[PORTS];
  longint rx_slot [PORTS];
  event   rx_tick [PORTS];
  longint tx_edges[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      rx_clk[p] = 1'b0;
      rx_run[p] = 1'b1;
      rx_hold[p] = 1'b0;
      rx_taken[p] = 1'b0;
      rx_slot[p] = 0;
      forever begin
        #(0.400 + 1.160 * (p % 2) + rx_slot[p] * RX_PERIOD - $realtime);
        if (rx_run[p]) begin
          rx_clk[p] = 1'b1;
          rx_taken[p] = 1'b1;
        end
        #(RX_PERIOD / 2.0);
        rx_clk[p] = 1'b0;
        rx_slot[p]++;
        -> rx_tick[p];
      end
    end

    initial begin
      tx_clk[p] = 1'b0;
      tx_edges[p] = 0;
      forever begin
        #(0.700 + 1.150 * (p % 2) + tx_edges[p] * TX_PERIOD - $realtime);
        tx_clk[p] = 1'b1;
        #(TX_PERIOD / 2.0);
        tx_clk[p] = 1'b0;
        tx_edges[p]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame contents
  // --------------------------------------------------------------------------

  // Bytes 6 to 11 carry the ingress port and frame number, the payload a hash of both
  function automatic logic [7:0] frame_byte(input int record, input int i);
    logic [159:0] rec;
    int           id;
    rec = rx_mem[record];
    id  = int'(rec[151:136]);
    if (i < 6) return rec[91 - 8 * i -: 8];
    case (i)
      6:  return 8'h02;
      7:  return 8'h00;
      8:  return 8'(rec[159:156]);
      9:  return 8'(id >> 8);
      10: return 8'(id);
      11: return 8'h00;
      default: ;
    endcase
    if (rec[152 + FLAG_TAGGED]) begin
      case (i)
        12: return 8'h81;
        13: return 8'h00;
        14: return {4'h0, rec[43:40]};
        15: return rec[39:32];
        16: return 8'h88;
        17: return 8'hB5;
        default: ;
      endcase
    end else begin
      case (i)
        12: return 8'h88;
        13: return 8'hB5;
        default: ;
      endcase
    end
    return 8'(id * 31 + i * 7 + (i >> 8) + 8'h5A);
  endfunction

  // --------------------------------------------------------------------------
  // MAC receive drivers
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    initial begin
      int  record;
      int  word;
      int  words;
      int  length;
      bit  active;
      logic [159:0] rec;

      rx_valid[p] = 1'b0;
      rx_data[p]  = '0;
      rx_ctrl[p]  = '0;
      wait (loaded);
      record = 0;
      while (record < RX_RECORDS && rx_mem[record][135:124] != 0 && rx_mem[record][159:156] != p)
        record++;
      active = 1'b0;
      forever begin
        @(rx_tick[p]);
        if (rx_hold[p] && rx_valid[p] && !rx_taken[p]) continue;
        rx_taken[p] = 1'b0;
        rec = rx_mem[record];
        if (!active && record < RX_RECORDS && rec[135:124] != 0 && rec[159:156] == p
            && longint'(rec[123:92]) == rx_slot[p]) begin
          active = 1'b1;
          word   = 0;
          length = int'(rec[135:124]);
          words  = (length + 7) / 8;
        end
        if (active) begin
          logic [63:0] data;
          logic [7:0]  ctrl;
          bit          last;
          for (int b = 0; b < 8; b++)
            data[8 * b +: 8] = (8 * word + b < length) ? frame_byte(record, 8 * word + b) : 8'h00;
          last = (word == words - 1);
          ctrl = '0;
          ctrl[0] = (word == 0);
          ctrl[1] = last && !rec[152 + FLAG_NO_EOF];
          ctrl[2] = last && rec[152 + FLAG_ERROR];
          ctrl[5:3] = last ? 3'((length - 1) % 8) : 3'd0;
          rx_valid[p] = 1'b1;
          rx_data[p]  = data;
          rx_ctrl[p]  = ctrl;
          word++;
          if (last) begin
            active = 1'b0;
            record++;
          end
        end else begin
          rx_valid[p] = 1'b0;
          rx_data[p]  = '0;
          rx_ctrl[p]  = '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // MAC transmit monitors and scoreboard
  // --------------------------------------------------------------------------

  int     ready_mode  [PORTS];
  real    cut_until   [PORTS];
  bit     gate_on     [PORTS];
  longint gate_start  [PORTS];
  longint gate_cycle  [PORTS];
  longint gate_guard  [PORTS];
  real    window_begin;
  real    window_end;
  real    window_floor;
  bit     window_set;
  real    rate_first  [PORTS];
  real    rate_last   [PORTS];
  real    rate_bits   [PORTS];
  bit     rate_closed [PORTS];
  longint order_drain [PORTS];
  real    order_append[PORTS];
  real    last_append [PORTS][PORTS];
  longint tx_frames   [PORTS];

  task automatic check_frame(input int p, input logic [7:0] bytes [FRAME_BYTES], input int length,
                             input real start, input real offer);
    int     id;
    int     record;
    int     ingress;
    longint drain;
    bit     placed;

    if (bytes[6] != 8'h02 || bytes[7] != 8'h00) begin
      fail($sformatf("port %0d sent a frame the bench did not send (length %0d)", p, length));
      return;
    end
    id = {bytes[9], bytes[10]};
    record = (id < IDS) ? id_record[id] : -1;
    if (record < 0) begin
      fail($sformatf("port %0d sent unknown frame %0d", p, id));
      return;
    end
    ingress = int'(rx_mem[record][159:156]);
    if (!expect_mask[id][p]) begin
      fail($sformatf("frame %0d from port %0d was not expected on port %0d", id, ingress, p));
      return;
    end
    if (seen[id]) begin
      fail($sformatf("frame %0d sent twice (again on port %0d)", id, p));
      return;
    end
    seen[id] = 1'b1;
    tx_frames[p]++;
    if (expect_flags[id][EXPECT_MUST]) must_seen++;

    // Contents
    if (length != int'(rx_mem[record][135:124])) begin
      fail($sformatf("frame %0d on port %0d has %0d bytes, sent %0d", id, p, length,
                     int'(rx_mem[record][135:124])));
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (bytes[i] != frame_byte(record, i)) begin
        fail($sformatf("frame %0d on port %0d differs at byte %0d", id, p, i));
        return;
      end
    end

    // Cycle: never before its bin drains, and within its cycle where the model says so
    if (start < real'(expect_drain[id])) begin
      fail($sformatf("frame %0d started on port %0d at %0.1f ns, before its bin drains at %0d ns",
                     id, p, start, expect_drain[id]));
    end
    if (expect_latest[id] != 0 && start > real'(expect_latest[id])) begin
      fail($sformatf("frame %0d started on port %0d at %0.1f ns, later than %0d ns",
                     id, p, start, expect_latest[id]));
    end

    // Order: bin by bin, then by append time. A frame whose bin waited
    // across a stop or a commit of a running port may leave in any order,
    // so it is not checked and does not move the order state.
    placed = expect_flags[id][EXPECT_FREE];
    if (!placed) begin
      if (real'(expect_append[id]) <= last_append[p][ingress]) begin
        fail($sformatf("frame %0d from port %0d overtook an earlier frame of its port on port %0d",
                       id, ingress, p));
      end
      last_append[p][ingress] = real'(expect_append[id]);
    end
    for (int alt = 0; alt < 2 && !placed; alt++) begin
      if (alt == 1 && !expect_flags[id][EXPECT_ALT]) break;
      drain = expect_drain[id] + alt * expect_cycle[id];
      if (drain > order_drain[p]
          || (drain == order_drain[p] && real'(expect_append[id]) >= order_append[p] - ORDER_FUZZ_NS)) begin
        placed = 1'b1;
        order_drain[p] = drain;
        order_append[p] = real'(expect_append[id]);
      end
    end
    if (!placed) begin
      fail($sformatf("frame %0d of the bin draining at %0d ns left port %0d out of order",
                     id, expect_drain[id], p));
    end

    // Gate: no frame is offered in the guard window
    if (gate_on[p] && gate_guard[p] != 0 && offer >= real'(gate_start[p])) begin
      real into;
      into = offer - real'(gate_start[p]);
      into = into - real'(gate_cycle[p]) * $floor(into / real'(gate_cycle[p]));
      if (into >= real'(gate_cycle[p] - gate_guard[p])) begin
        fail($sformatf("frame %0d offered on port %0d at %0.1f ns, in the guard window", id, p, offer));
      end
    end

    // Rate in the figure window, in wire_bytes bits between frame starts
    if (window_set && !rate_closed[p] && start >= window_begin) begin
      if (start >= window_end) begin
        if (rate_first[p] > 0.0) rate_last[p] = start;
        rate_closed[p] = 1'b1;
      end else begin
        if (rate_first[p] == 0.0) rate_first[p] = start;
        rate_bits[p] += real'((length + 20) * 8);
      end
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_tx
    longint slot;
    longint wire_bytes;
    longint allowed;
    bit     in_frame;
    int     count;
    real    start;
    real    offer;
    bit     offered;
    longint reset_edges;
    logic [7:0] bytes [FRAME_BYTES];

    initial begin
      tx_ready[p] = 1'b0;
      ready_mode[p] = READY_HIGH;
      slot = 0;
      wire_bytes = 0;
      allowed = 0;
      in_frame = 1'b0;
      offered = 1'b0;
      reset_edges = 0;
      order_drain[p] = 0;
      order_append[p] = 0.0;
      for (int i = 0; i < PORTS; i++) last_append[p][i] = -1.0;
      tx_frames[p] = 0;
      rate_first[p] = 0.0;
      rate_last[p] = 0.0;
      rate_bits[p] = 0.0;
      rate_closed[p] = 1'b0;
    end

    always @(posedge tx_clk[p]) begin
      slot++;

      // Nothing is offered while the transmit side is in reset
      if (!tx_rst_n[p]) begin
        reset_edges++;
        if (reset_edges > 1 && tx_valid[p])
          fail($sformatf("port %0d offers a word while its transmit reset is asserted", p));
      end else begin
        reset_edges = 0;
      end

      if (tx_valid[p] && tx_ctrl[p][0] && !offered && tx_rst_n[p]) begin
        offered = 1'b1;
        offer = $realtime - TX_PERIOD;
      end

      if (tx_valid[p] && tx_ready[p] && tx_rst_n[p]) begin
        if (tx_ctrl[p][7:6] != 2'b00)
          fail($sformatf("port %0d sent reserved control bits", p));
        if (tx_ctrl[p][0]) begin
          if (in_frame && start > cut_until[p])
            fail($sformatf("port %0d started a frame inside another", p));
          if (in_frame)
            $display("%0.1f ns port %0d: frame %0d started at %0.1f ns was cut after %0d bytes", $realtime, p,
                     count >= 11 ? {bytes[9], bytes[10]} : 16'hFFFF, start, count);
          in_frame = 1'b1;
          count = 0;
          start = $realtime;
          offered = 1'b0;
          wire_bytes = (wire_bytes > 8 * slot) ? wire_bytes : 8 * slot;
        end else if (!in_frame) begin
          fail($sformatf("port %0d sent a word outside a frame", p));
        end
        if (in_frame) begin
          int valid_bytes;
          valid_bytes = tx_ctrl[p][1] ? int'(tx_ctrl[p][5:3]) + 1 : 8;
          if (!tx_ctrl[p][1] && tx_ctrl[p][5:3] != 0)
            fail($sformatf("port %0d set LAST on a word without EOF", p));
          for (int b = 0; b < valid_bytes; b++) begin
            if (count < FRAME_BYTES) bytes[count] = tx_data[p][8 * b +: 8];
            count++;
          end
          if (tx_ctrl[p][1]) begin
            in_frame = 1'b0;
            if (count > FRAME_BYTES)
              fail($sformatf("port %0d sent a frame of %0d bytes", p, count));
            else
              check_frame(p, bytes, count, start, offer);
            wire_bytes += count + 20;
            allowed = (wire_bytes + 3) / 8;
          end
        end
      end

      // Ready for the next edge: a MAC with 20 bytes of preamble and gap,
      // one that raises ready only after it sees valid, or one that takes
      // a word in three cycles of every five
      case (ready_mode[p])
        READY_LOW:    tx_ready[p] <= 1'b0;
        READY_PACED:  tx_ready[p] <= in_frame || slot + 1 >= allowed;
        READY_FOLLOW: tx_ready[p] <= tx_valid[p];
        READY_SLOW:   tx_ready[p] <= (slot % 5) < 3;
        default:      tx_ready[p] <= 1'b1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  logic [15:0] response [4];
  int          response_words;
  bit          response_ready;
  logic [7:0]  ring_tag;
  int          ring_edges_in_reset;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_in_reset++;
      if (ring_edges_in_reset > 1 && ring_out_valid)
        fail("ring_out_valid high while the ring reset is asserted");
      response_words = 0;
    end else begin
      ring_edges_in_reset = 0;
      if (ring_out_valid) begin
        if (response_words < 4) response[response_words] = ring_out_data;
        response_words++;
        if (response_words == 4) response_ready = 1'b1;
        if (response_words > 4) fail("ring packet longer than four words");
      end else if (response_words != 0) begin
        if (response_words < 4) fail("ring packet shorter than four words");
        response_words = 0;
      end
    end
  end

  task automatic ring_access(input int hop, input bit write, input int address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, output bit lost);
    real deadline;
    ring_tag++;
    response_ready = 1'b0;
    if (ring_clk) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'(hop), write, 1'b0, 2'b00, ring_tag};
    @(negedge ring_clk);
    ring_in_data  = 16'(address);
    @(negedge ring_clk);
    ring_in_data  = data[15:0];
    @(negedge ring_clk);
    ring_in_data  = data[31:16];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    deadline = $realtime + RING_TIMEOUT_NS;
    while (!response_ready && $realtime < deadline) @(posedge ring_clk);
    lost = !response_ready;
    status = 0;
    read_data = '0;
    if (lost) return;
    @(negedge ring_clk);
    if (response[0][7:0] != ring_tag)
      fail($sformatf("ring response carries tag %0h, request %0h", response[0][7:0], ring_tag));
    if (!response[0][10] || response[0][11] != write || response[1] != 16'(address))
      fail($sformatf("ring response header %04h %04h to %s of hop %0d address %03h", response[0],
                     response[1], write ? "write" : "read", hop, address));
    status = int'(response[0][9:8]);
    read_data = {response[3], response[2]};
  endtask

  // --------------------------------------------------------------------------
  // Boundary to first cell
  // --------------------------------------------------------------------------

  localparam int     BOUNDARY_LIMIT = 8;
  localparam int     BOUNDARY_WAIT  = 64;
  localparam longint NEVER          = -1000000;

  // Windows in core edges around the boundary edge E, outside which other
  // traffic cannot reach the draining port's first issue at E + 4
  localparam int QUIET_BEFORE   = 16;
  localparam int OWN_READ_AFTER = 4;
  localparam int ROTATE_BEFORE  = 8;
  localparam int DEQUEUE_BEFORE = 4;
  localparam int ENQUEUE_BEFORE = 6;

  // The sign-off bench may not reach inside dut, so the partitions are
  // probed by cqf_boundary_tb, which wraps this bench and sets
  // boundary_probed. Without it nothing is measured.
  bit               boundary_probed = 1'b0;
  logic [PORTS-1:0] probe_write;
  logic [PORTS-1:0] probe_sof;
  logic [PORTS-1:0] probe_full;
  logic [PORTS-1:0] probe_dequeue;
  logic [PORTS-1:0] probe_enqueue;

  int     boundary_limit = BOUNDARY_LIMIT;
  int     boundary_wanted = 0;
  int     boundary_measured = 0;
  int     boundary_contended = 0;
  int     boundary_max = 0;
  bit     filled_bin [longint];
  longint core_cycle = 0;
  longint next_boundary [PORTS];
  longint boundary_edge [PORTS];
  longint boundary_drain[PORTS];
  longint last_write    [PORTS];
  longint last_full     [PORTS];
  longint last_dequeue  [PORTS];
  longint last_enqueue  [PORTS];
  bit     measuring     [PORTS];
  bit     own_busy      [PORTS];

  function automatic longint bin_key(input int p, input longint drain);
    return drain * PORTS + p;
  endfunction

  // Bins that the model fills for sure: a frame that must leave, without a
  // second drain time allowed and in its bin's order
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      next_boundary[p] = 0;
      boundary_edge[p] = NEVER;
      boundary_drain[p] = 0;
      last_write[p] = NEVER;
      last_full[p] = NEVER;
      last_dequeue[p] = NEVER;
      last_enqueue[p] = NEVER;
      measuring[p] = 1'b0;
      own_busy[p] = 1'b0;
    end
    wait (loaded);
    for (int id = 1; id < IDS; id++) begin
      if (!expect_flags[id][EXPECT_MUST] || expect_flags[id][EXPECT_ALT] || expect_flags[id][EXPECT_FREE]) continue;
      for (int p = 0; p < PORTS; p++)
        if (expect_mask[id][p]) filled_bin[bin_key(p, expect_drain[id])] = 1'b1;
    end
  end

  // A measurement is left out as contended when, around its boundary edge E
  // and up to its write, another port has a boundary (it rotates in the same
  // cycles and its first issue competes), another partition takes a cell
  // (dequeue traffic in the arbiter), any partition offers a cell (a read
  // yield can hold the issue), or the port itself is still busy with the
  // bin before (a write, a cell, a full or held FIFO, a core reset).
  task automatic boundary_close(input int p, input bit wrote);
    longint at_edge;
    longint cycles;
    bit     contended;

    measuring[p] = 1'b0;
    at_edge = boundary_edge[p];
    cycles = core_cycle - at_edge;
    contended = own_busy[p] || last_full[p] >= at_edge - QUIET_BEFORE;
    for (int q = 0; q < PORTS; q++) begin
      if (last_enqueue[q] >= at_edge - ENQUEUE_BEFORE) contended = 1'b1;
      if (q == p) continue;
      if (boundary_edge[q] >= at_edge - ROTATE_BEFORE) contended = 1'b1;
      if (last_dequeue[q] >= at_edge - DEQUEUE_BEFORE) contended = 1'b1;
    end

    if (contended) begin
      boundary_contended++;
      if (verbose)
        $display("%0.1f ns port %0d: boundary at %0d ns contended, not measured", $realtime, p,
                 boundary_drain[p]);
      return;
    end
    if (!wrote) begin
      fail($sformatf("port %0d: bin draining at %0d ns not in the transmit FIFO %0d core cycles after its boundary",
                     p, boundary_drain[p], cycles));
      return;
    end

    boundary_measured++;
    if (cycles > boundary_max) boundary_max = int'(cycles);
    if (verbose)
      $display("%0.1f ns port %0d: boundary at %0d ns, first cell in the transmit FIFO after %0d core cycles",
               $realtime, p, boundary_drain[p], cycles);
    if (!probe_sof[p])
      fail($sformatf("port %0d: first word written after the boundary at %0d ns does not start a frame", p,
                     boundary_drain[p]));
    if (cycles > boundary_limit)
      fail($sformatf("port %0d: bin draining at %0d ns in the transmit FIFO %0d core cycles after its boundary, limit %0d",
                     p, boundary_drain[p], cycles, boundary_limit));
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (boundary_probed && loaded && !finished) begin

      // Partition activity at this edge
      for (int p = 0; p < PORTS; p++) begin
        if (probe_write[p] && !probe_full[p]) begin
          if (measuring[p]) boundary_close(p, 1'b1);
          last_write[p] = core_cycle;
        end
        if (probe_full[p] || !core_rst_n) last_full[p] = core_cycle;
        if (probe_dequeue[p]) begin
          last_dequeue[p] = core_cycle;
          if (measuring[p] && core_cycle <= boundary_edge[p] + OWN_READ_AFTER) own_busy[p] = 1'b1;
        end
        if (probe_enqueue[p]) last_enqueue[p] = core_cycle;
      end

      // time_ns as sampled here was driven at the previous edge, E
      for (int p = 0; p < PORTS; p++) begin
        if (!gate_on[p] || time_ns < 64'(next_boundary[p])) continue;
        boundary_edge[p] = core_cycle - 1;
        if (filled_bin.exists(bin_key(p, next_boundary[p]))) begin
          measuring[p] = 1'b1;
          boundary_drain[p] = next_boundary[p];
          own_busy[p] = last_write[p] >= boundary_edge[p] - QUIET_BEFORE
                     || last_dequeue[p] >= boundary_edge[p] - QUIET_BEFORE;
        end
        while (64'(next_boundary[p]) <= time_ns) next_boundary[p] += gate_cycle[p];
      end

      for (int p = 0; p < PORTS; p++) begin
        if (measuring[p] && core_cycle - boundary_edge[p] >= BOUNDARY_WAIT) boundary_close(p, 1'b0);
      end
    end
  end

  // Called by finish_run, so errors are counted here and not through fail
  task automatic boundary_report();
    for (int p = 0; p < PORTS; p++) begin
      if (!measuring[p]) continue;
      errors++;
      if (errors == 1) first_error = "a boundary measurement was still open at the end";
      $display("ERROR port %0d: the boundary at %0d ns was still being measured at the end", p, boundary_drain[p]);
    end
    $display("boundary latency: %0d bins measured, %0d contended, limit %0d core cycles", boundary_measured,
             boundary_contended, boundary_limit);
    if (boundary_measured > 0) $display("FIGURE boundary_cycles %0d", boundary_max);
    if (boundary_measured < boundary_wanted) begin
      errors++;
      if (errors == 1) first_error = "too few boundaries measured";
      $display("ERROR %0d boundaries measured without contention, the run wants %0d", boundary_measured,
               boundary_wanted);
    end
  endtask

  // --------------------------------------------------------------------------
  // Control sequence
  // --------------------------------------------------------------------------

  longint sum;
  bit     verbose;

  bit finished = 1'b0;

  task automatic finish_run();
    real total;
    if (finished) return;
    if (window_set) begin
      total = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        if (rate_last[p] > rate_first[p])
          total += rate_bits[p] / (rate_last[p] - rate_first[p]);
      end
      $display("FIGURE fwd_gbps %0.2f", total);
      if (total < window_floor) begin
        errors++;
        if (errors == 1) first_error = "forwarded rate below the floor";
        $display("ERROR forwarded %0.2f Gb/s, below the %0.2f Gb/s floor", total, window_floor);
      end
    end
    if (boundary_probed) boundary_report();
    finished = 1'b1;
    for (int p = 0; p < PORTS; p++) $display("port %0d sent %0d frames", p, tx_frames[p]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic run_ring(input logic [159:0] op, input bit poll);
    int          hop;
    int          address;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    logic [3:0]  allowed;
    bit          write;
    int          status;
    logic [31:0] read_data;
    bit          lost;
    real         deadline;

    write   = (op[159:152] == OP_WRITE);
    allowed = op[151:148];
    hop     = int'(op[147:144]);
    address = int'(op[143:128]);
    low     = op[127:96];
    high    = op[95:64];
    mask    = op[63:32];
    deadline = $realtime + real'(op[31:0]);
    forever begin
      ring_access(hop, write, address, low, status, read_data, lost);
      if (lost) begin
        // A request held at a node whose core_clk is stopped gets no answer
        if (allowed == 4'(1 << STATUS_LOST)) return;
        if (allowed[STATUS_LOST]) begin
          allowed[STATUS_LOST] = 1'b0;
          continue;
        end
        fail($sformatf("ring %s of hop %0d address %03h got no answer", write ? "write" : "read",
                       hop, address));
        return;
      end
      if (!allowed[status]) begin
        fail($sformatf("ring %s of hop %0d address %03h answered with status %0d", write ? "write" : "read",
                       hop, address, status));
        return;
      end
      if (status != 0) return;
      if (write) begin
        if (read_data != low)
          fail($sformatf("ring write of hop %0d address %03h echoed %08h, wrote %08h", hop, address,
                         read_data, low));
        return;
      end
      data = read_data & mask;
      if (verbose) $display("%0.1f ns hop %0d address %03h reads %0d", $realtime, hop, address, read_data);
      if (data >= low && data <= high) begin
        sum += longint'(data);
        return;
      end
      if (!poll || $realtime > deadline) begin
        fail($sformatf("hop %0d address %03h reads %0d (%08h), expected %0d to %0d", hop, address,
                       data, read_data, low, high));
        return;
      end
    end
  endtask

  task automatic set_reset(input int which, input bit level);
    if (which == 0) begin
      core_rst_n = level;
      if (!level) for (int p = 0; p < PORTS; p++) cut_until[p] = $realtime + CUT_REACH_NS;
    end
    else if (which == 1) ring_rst_n = level;
    else if (which >= 'h10 && which < 'h18) rx_rst_n[which - 'h10] = level;
    else if (which >= 'h20 && which < 'h28) begin
      tx_rst_n[which - 'h20] = level;
      if (!level) cut_until[which - 'h20] = $realtime + CUT_REACH_NS;
    end
  endtask

  // A reset change due at a later time runs beside the control sequence, so
  // it can land while a ring request is on its way to the node.
  task automatic set_reset_at(input int which, input bit level, input longint at_ns);
    if ($realtime >= real'(at_ns)) begin
      fail($sformatf("control reached its reset change due at %0d ns late, at %0.0f ns", at_ns, $realtime));
      return;
    end
    fork
      begin
        #(real'(at_ns) - $realtime);
        set_reset(which, level);
      end
    join_none
  endtask

  task automatic wait_drain(input longint deadline_ns);
    while (must_seen < must_total && $realtime < real'(deadline_ns)) #100;
    if (must_seen < must_total) begin
      int missing;
      missing = 0;
      for (int id = 0; id < IDS && missing < 8; id++) begin
        if (expect_flags[id][EXPECT_MUST] && expect_mask[id] != 0 && !seen[id]) begin
          $display("missing frame %0d from port %0d, expected on mask %02h after %0d ns", id,
                   int'(rx_mem[id_record[id]][159:156]), expect_mask[id], expect_drain[id]);
          missing++;
        end
      end
      fail($sformatf("%0d of %0d expected frames not sent by %0d ns", must_total - must_seen,
                     must_total, deadline_ns));
    end
  endtask

  initial begin
    // Resets are high for the first 0.1 ns, before any clock edge. In
    // simulation an asynchronous clear acts only on the falling edge, which
    // at power-on the low level does by itself.
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_tag = '0;
    response_words = 0;
    response_ready = 1'b0;
    ring_edges_in_reset = 0;
    errors = 0;
    sum = 0;
    window_set = 1'b0;
    must_seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b1;
      tx_rst_n[p] = 1'b1;
      cut_until[p] = -1.0;
      gate_on[p] = 1'b0;
    end
    #0.1;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b0;
      tx_rst_n[p] = 1'b0;
    end
    wait (loaded);
    #(40.0 - $realtime);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b1;
      tx_rst_n[p] = 1'b1;
    end
    #100;

    for (int n = 0; n < OP_RECORDS; n++) begin
      logic [159:0] op;
      int           port;
      op = op_mem[n];
      port = int'(op[143:128]);
      case (op[159:152])
        OP_END: finish_run();
        OP_WAIT: begin
          if ($realtime > real'(op[31:0]) + WAIT_SLACK_NS)
            fail($sformatf("control reached its %0d ns step late, at %0.0f ns", op[31:0], $realtime));
          if ($realtime < real'(op[31:0])) #(real'(op[31:0]) - $realtime);
        end
        OP_WRITE, OP_READ: run_ring(op, 1'b0);
        OP_POLL: run_ring(op, 1'b1);
        OP_RESET: begin
          if (op[31:0] == 0) set_reset(port, op[96]);
          else set_reset_at(port, op[96], longint'(op[31:0]));
        end
        OP_RX_CLOCK: begin
          rx_run[port] = op[96];
          rx_hold[port] = op[97];
        end
        OP_CORE_CLOCK: begin
          core_run = op[96];
          if (op[95:64] != 0) core_period_next = real'(op[95:64]) / 1000.0;
        end
        OP_TX_MODE: ready_mode[port] = int'(op[127:96]);
        OP_FIGURE: begin
          window_begin = real'(op[127:96]);
          window_end = real'(op[95:64]);
          window_floor = real'(op[63:32]) / 100.0;
          window_set = 1'b1;
        end
        OP_GATE: begin
          if (port == 'hF) begin
            for (int p = 0; p < PORTS; p++) gate_on[p] = 1'b0;
          end else if (op[95:64] == 0) begin
            // A stopped port
            gate_on[port] = 1'b0;
          end else begin
            gate_on[port] = 1'b1;
            gate_start[port] = longint'(op[127:96]);
            next_boundary[port] = longint'(op[127:96]);
            gate_cycle[port] = longint'(op[95:64]);
            gate_guard[port] = longint'(op[63:32]);
          end
        end
        OP_DRAIN: wait_drain(longint'(op[31:0]));
        OP_BOUNDARY: begin
          boundary_wanted = int'(op[95:64]);
          if (op[127:96] != 0) boundary_limit = int'(op[127:96]);
          if (!boundary_probed)
            $display("boundary latency not measured: the partitions are probed only by cqf_boundary_tb");
        end
        OP_SUM: begin
          if (op[31:0] == 0 && (sum < longint'(op[127:96]) || sum > longint'(op[95:64])))
            fail($sformatf("counters add up to %0d, expected %0d to %0d", sum, op[127:96], op[95:64]));
          sum = 0;
        end
        default: fail($sformatf("unknown control record %0d", n));
      endcase
    end
    finish_run();
  end

  // Watchdog: the time limit of the last record, or 200 us
  initial begin
    real limit;
    wait (loaded);
    limit = 200000.0;
    for (int n = 0; n < OP_RECORDS; n++) begin
      if (op_mem[n][159:152] == OP_END) begin
        if (op_mem[n][31:0] != 0) limit = real'(op_mem[n][31:0]) + 2000.0;
        break;
      end
    end
    #(limit);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

endmodule
