// ============================================================================
// cqf_port_tb.sv : self-checking testbench of the partition alone
// ============================================================================

module cqf_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and fixed figures
  // --------------------------------------------------------------------------

  localparam int  RECORDS      = 64;
  localparam int  FRAME_BYTES  = 2048;
  localparam int  FRAMES       = 64;
  localparam int  MAX_ERRORS   = 20;
  localparam real CORE_PERIOD  = 1.111;
  localparam real RX_PERIOD    = 2.5597;
  localparam real TX_PERIOD    = 2.56;
  localparam real RING_PERIOD  = 10.0;
  localparam real CYCLE_NS     = 1200.0;
  localparam int  CYCLE_EDGES  = 1080;
  localparam real RING_TIMEOUT = 1500.0;
  localparam real RUN_LIMIT_NS = 30000.0;

  // Records of tests/cases/<test>/port.mem: kind in bits 55:48, register
  // address in 47:32 and value in 31:0. The first names the scenario, the
  // others give counters and their values at the end of the run.
  localparam logic [7:0] REC_END      = 8'h00;
  localparam logic [7:0] REC_SCENARIO = 8'h01;
  localparam logic [7:0] REC_COUNTER  = 8'h02;

  localparam int SCENARIO_TAG_EDGE      = 1;
  localparam int SCENARIO_BUDGET_SPAN   = 2;
  localparam int SCENARIO_BUDGET_PARITY = 3;
  localparam int SCENARIO_BUDGET_PAUSE  = 4;

  // Partition registers (interface reference, section 6.2)
  localparam int REG_ID        = 'h000;
  localparam int REG_STREAM    = 'h100;
  localparam int ENTRIES       = 8;
  localparam int STREAM_VLAN   = 300;
  localparam int STREAM_EGRESS = 5;
  localparam int STREAM_BUDGET = 1000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial #0.3 forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial #0.4 forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  initial #0.7 forever #(TX_PERIOD / 2.0) tx_clk = !tx_clk;
  initial #2.0 forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  // Inputs of the core domain stand for the top's registers. They change
  // at the falling edge, so the value set after edge e is sampled at edge
  // e + 1 exactly as a register clocked at e would be.
  longint core_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  task automatic core_step(input int edges);
    repeat (edges) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run file and verdict
  // --------------------------------------------------------------------------

  logic [55:0] records [RECORDS];
  string       test_name;
  int          scenario;
  int          errors = 0;
  string       first_error;
  bit          finished = 1'b0;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = message;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Frame contents
  // --------------------------------------------------------------------------

  int frame_vlan [FRAMES];

  // The stream's address is 0, bytes 9 and 10 carry the frame number and
  // the payload a hash of it
  function automatic logic [7:0] frame_byte(input int id, input int i);
    case (i)
      0, 1, 2, 3, 4, 5: return 8'h00;
      6:  return 8'h02;
      7, 8, 11: return 8'h00;
      9:  return 8'(id >> 8);
      10: return 8'(id);
      12: return 8'h81;
      13: return 8'h00;
      14: return 8'(frame_vlan[id] >> 8);
      15: return 8'(frame_vlan[id]);
      16: return 8'h88;
      17: return 8'hB5;
      default: return 8'(id * 31 + i * 7 + (i >> 8) + 8'h5A);
    endcase
  endfunction

  int frame_length [FRAMES];

  // --------------------------------------------------------------------------
  // MAC receive driver
  // --------------------------------------------------------------------------

  // Words go out at the falling edge of rx_clk. Word pause_at and every
  // word after it wait until resume_ns, with valid low in between.
  task automatic receive_frame(input int id, input int length, input int pause_at = -1,
                               input real resume_ns = 0.0, input int pause2_at = -1,
                               input real resume2_ns = 0.0);
    int words;
    frame_length[id] = length;
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      bit          last;
      if (w == pause_at || w == pause2_at) begin
        mac_rx_valid = 1'b0;
        mac_rx_data  = '0;
        mac_rx_ctrl  = '0;
        while ($realtime < (w == pause_at ? resume_ns : resume2_ns)) @(negedge rx_clk);
      end
      last = (w == words - 1);
      for (int b = 0; b < 8; b++)
        data[8 * b +: 8] = (8 * w + b < length) ? frame_byte(id, 8 * w + b) : 8'h00;
      mac_rx_valid = 1'b1;
      mac_rx_data  = data;
      mac_rx_ctrl  = {2'b00, last ? 3'((length - 1) % 8) : 3'd0, 1'b0, last, w == 0};
      @(negedge rx_clk);
    end
    mac_rx_valid = 1'b0;
    mac_rx_data  = '0;
    mac_rx_ctrl  = '0;
  endtask

  // --------------------------------------------------------------------------
  // Enqueue monitor
  // --------------------------------------------------------------------------

  bit         enq_open = 1'b0;
  int         enq_id;
  logic [1:0] enq_frame_bin [FRAMES];
  bit         enq_seen      [FRAMES];

  always @(posedge core_clk) begin
    if (enq_valid && enq_ready) begin
      if (enq_first) begin
        if (enq_open) fail("enq_first inside a frame");
        enq_open = 1'b1;
        enq_id = {enq_data[79:72], enq_data[87:80]};
        if (enq_id >= FRAMES) begin
          fail($sformatf("unknown frame %0d offered to the top", enq_id));
          enq_id = 0;
        end
        enq_frame_bin[enq_id] = enq_bin;
        if (enq_dest != 3'(STREAM_EGRESS))
          fail($sformatf("frame %0d offered for egress %0d", enq_id, enq_dest));
      end else if (!enq_open) begin
        fail("a cell offered outside a frame");
      end
      if (enq_last && enq_open) begin
        enq_open = 1'b0;
        if (!enq_drop) enq_seen[enq_id] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dequeue driver and credits
  // --------------------------------------------------------------------------

  // The top holds four credits after reset and gets one back at each pulse
  int credits = 4;

  always @(posedge core_clk) if (deq_credit) credits <= credits + 1;

  // A cell set up after edge e is captured by the partition at edge e + 1
  task automatic offer_cell(input int id, input int index, input int bin);
    int length;
    int left;
    logic [511:0] data;
    length = frame_length[id];
    left = length - 64 * index;
    while (credits == 0) core_step(1);
    for (int b = 0; b < 64; b++) data[8 * b +: 8] = (b < left) ? frame_byte(id, 64 * index + b) : 8'h00;
    deq_valid = 1'b1;
    deq_data  = data;
    deq_last  = (left <= 64);
    deq_bytes = 6'((left <= 64 ? left : 64) - 1);
    deq_bin   = 2'(bin);
    credits--;
    core_step(1);
    deq_valid = 1'b0;
  endtask

  task automatic offer_frame(input int id, input int length, input int bin);
    frame_length[id] = length;
    for (int index = 0; index < (length + 63) / 64; index++) offer_cell(id, index, bin);
  endtask

  // --------------------------------------------------------------------------
  // MAC transmit monitor
  // --------------------------------------------------------------------------

  bit         tx_open = 1'b0;
  int         tx_count;
  logic [7:0] tx_bytes [FRAME_BYTES];
  bit         tx_seen  [FRAMES];

  task automatic check_sent(input int length);
    int id;
    id = {tx_bytes[9], tx_bytes[10]};
    if (id >= FRAMES || frame_length[id] == 0) begin
      fail($sformatf("the MAC got an unknown frame of %0d bytes", length));
      return;
    end
    if (tx_seen[id]) fail($sformatf("frame %0d sent twice", id));
    tx_seen[id] = 1'b1;
    if (length != frame_length[id]) begin
      fail($sformatf("frame %0d sent with %0d bytes, offered %0d", id, length, frame_length[id]));
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (tx_bytes[i] != frame_byte(id, i)) begin
        fail($sformatf("frame %0d differs at byte %0d", id, i));
        return;
      end
    end
  endtask

  always @(posedge tx_clk) begin
    if (mac_tx_valid && mac_tx_ready) begin
      if (mac_tx_ctrl[0]) begin
        if (tx_open) fail("a frame started inside another on the MAC");
        tx_open = 1'b1;
        tx_count = 0;
      end else if (!tx_open) begin
        fail("a word outside a frame on the MAC");
      end
      if (tx_open) begin
        for (int b = 0; b < (mac_tx_ctrl[1] ? int'(mac_tx_ctrl[5:3]) + 1 : 8); b++) begin
          if (tx_count < FRAME_BYTES) tx_bytes[tx_count] = mac_tx_data[8 * b +: 8];
          tx_count++;
        end
        if (mac_tx_ctrl[1]) begin
          tx_open = 1'b0;
          check_sent(tx_count);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  logic [15:0] response [4];
  int          response_words = 0;
  bit          response_ready = 1'b0;
  logic [7:0]  ring_tag = '0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (response_words < 4) response[response_words] = ring_out_data;
      response_words++;
      if (response_words == 4) response_ready = 1'b1;
    end else begin
      response_words = 0;
    end
  end

  // The partition alone is hop 0
  task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] read_data);
    real deadline;
    ring_tag++;
    response_ready = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, write, 1'b0, 2'b00, ring_tag};
    @(negedge ring_clk);
    ring_in_data  = 16'(address);
    @(negedge ring_clk);
    ring_in_data  = data[15:0];
    @(negedge ring_clk);
    ring_in_data  = data[31:16];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    deadline = $realtime + RING_TIMEOUT;
    while (!response_ready && $realtime < deadline) @(posedge ring_clk);
    read_data = '0;
    if (!response_ready) begin
      fail($sformatf("ring %s of address %03h got no answer", write ? "write" : "read", address));
      return;
    end
    @(negedge ring_clk);
    if (response[0][7:0] != ring_tag || !response[0][10] || response[0][9:8] != 2'd0)
      fail($sformatf("ring response %04h to the %s of address %03h", response[0], write ? "write" : "read",
                     address));
    read_data = {response[3], response[2]};
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [31:0] echo;
    ring_access(1'b1, address, data, echo);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected);
    logic [31:0] value;
    ring_access(1'b0, address, '0, value);
    if (value != expected)
      fail($sformatf("address %03h reads %0d, expected %0d", address, value, expected));
    else
      $display("%0.1f ns address %03h reads %0d", $realtime, address, value);
  endtask

  // --------------------------------------------------------------------------
  // Reset and idle inputs
  // --------------------------------------------------------------------------

  task automatic reset_all();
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
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    rx_rst_n      = 1'b0;
    tx_rst_n      = 1'b0;

    // core_rst_n and ring_rst_n come from the top's synchronizers
    #100;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    core_step(1);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_step(1);
    enq_ready = 1'b1;
    #400;
  endtask

  // --------------------------------------------------------------------------
  // Receive schedule
  // --------------------------------------------------------------------------

  // Receive cycle k begins at rx_base + k * CYCLE_NS, with bin (k + 2) mod 3
  real rx_base;
  bit  rx_running = 1'b0;

  function automatic real rx_boundary(input int k);
    return rx_base + k * CYCLE_NS;
  endfunction

  initial begin
    wait (rx_running);
    for (int k = 0; ; k++) begin
      while ($realtime < rx_boundary(k)) core_step(1);
      cyc_rx_start = 1'b1;
      cyc_rx_bin   = 2'((k + 2) % 3);
      core_step(1);
      cyc_rx_start = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  // A one-cell frame of the bin that drained until a boundary is captured at
  // the second edge after cyc_tx_bin changes, with the transmit FIFO and the
  // MAC output register full. It must pass the bin check at the boundary
  // after that too (specification, section 2.4).
  task automatic tag_edge();
    cyc_tx_bin  = 2'd1;
    cyc_tx_open = 1'b1;
    core_step(20);

    // 17 words: the FIFO's 16 and the output register
    offer_frame(1, 64, 1);
    offer_frame(2, 65, 1);
    core_step(100);
    $display("%0.1f ns %0d credits held before the boundary", $realtime, credits);

    // cyc_tx_bin changes at edge e, the cell is offered at e + 1
    cyc_tx_bin = 2'd2;
    frame_length[3] = 64;
    core_step(1);
    offer_cell(3, 0, 1);

    // Ready stays low past the next boundary
    core_step(CYCLE_EDGES);
    cyc_tx_bin = 2'd0;
    #200;
    @(negedge tx_clk);
    mac_tx_ready = 1'b1;
    #500;
    for (int id = 1; id <= 3; id++)
      if (!tx_seen[id]) fail($sformatf("frame %0d never left", id));
  endtask

  // Frame X has its first word 100 ns into receive cycle k and its last 150
  // ns into cycle k + 2, then Y and Z fill cycle k + 2 with 940 of the
  // stream's 1000 wire bytes. X is charged to cycle k (interface reference,
  // section 6.2), so none of the three is over the budget.
  task automatic budget_span();
    int k;
    ring_write(REG_STREAM + 2, 32'(STREAM_VLAN) | (32'(STREAM_EGRESS) << 16) | (32'd1 << 31));
    ring_write(REG_STREAM + 3, STREAM_BUDGET);

    rx_base = $realtime + 300.0;
    rx_running = 1'b1;
    k = 2;
    while ($realtime < rx_boundary(k) + 100.0) @(negedge rx_clk);
    receive_frame(1, 200, 12, rx_boundary(k + 1) + 300.0, 24, rx_boundary(k + 2) + 150.0);
    repeat (4) @(negedge rx_clk);
    receive_frame(2, 700);
    repeat (4) @(negedge rx_clk);
    receive_frame(3, 200);
    if ($realtime >= rx_boundary(k + 3)) fail("Y and Z ran past receive cycle k + 2");
    #500;

    for (int id = 1; id <= 3; id++)
      if (!enq_seen[id]) fail($sformatf("frame %0d was not forwarded", id));
    if (enq_seen[1] && enq_frame_bin[1] != 2'((k + 2) % 3))
      fail($sformatf("frame 1 took bin %0d, expected %0d", enq_frame_bin[1], (k + 2) % 3));
  endtask

  // Receive cycle 0 is the first after reset and takes the odd counters, so
  // cycles 1 and 3 take the even ones and cycle 2 the odd ones. Every entry
  // holds a stream of its own, each with the same frames. The first frame
  // of cycles 2 and 3 is over the budget against the cycle before and must
  // pass. The second frame of cycles 1 and 2 is over it against its own
  // cycle and must be dropped.
  localparam int PARITY_FRAMES = 5;
  localparam int PARITY_BUDGET = 180;

  int parity_length [PARITY_FRAMES] = '{64, 80, 80, 64, 80};
  int parity_cycle  [PARITY_FRAMES] = '{1, 1, 2, 2, 3};
  bit parity_passes [PARITY_FRAMES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};

  task automatic budget_parity();
    for (int e = 0; e < ENTRIES; e++) begin
      ring_write(REG_STREAM + 4 * e + 2, 32'(STREAM_VLAN + e) | (32'(STREAM_EGRESS) << 16) | (32'd1 << 31));
      ring_write(REG_STREAM + 4 * e + 3, PARITY_BUDGET);
    end

    rx_base = $realtime + 300.0;
    rx_running = 1'b1;
    for (int k = 1; k <= 3; k++) begin
      while ($realtime < rx_boundary(k) + 100.0) @(negedge rx_clk);
      for (int e = 0; e < ENTRIES; e++) begin
        for (int n = 0; n < PARITY_FRAMES; n++) begin
          if (parity_cycle[n] != k) continue;
          frame_vlan[1 + PARITY_FRAMES * e + n] = STREAM_VLAN + e;
          receive_frame(1 + PARITY_FRAMES * e + n, parity_length[n]);
          repeat (4) @(negedge rx_clk);
        end
      end
      if ($realtime >= rx_boundary(k + 1)) fail($sformatf("the frames ran past receive cycle %0d", k));
    end
    #500;

    for (int e = 0; e < ENTRIES; e++) begin
      for (int n = 0; n < PARITY_FRAMES; n++) begin
        int id;
        id = 1 + PARITY_FRAMES * e + n;
        if (parity_passes[n] && !enq_seen[id])
          fail($sformatf("frame %0d of entry %0d in receive cycle %0d was not forwarded", id, e, parity_cycle[n]));
        if (!parity_passes[n] && enq_seen[id])
          fail($sformatf("frame %0d of entry %0d in receive cycle %0d was forwarded over the budget", id, e,
                         parity_cycle[n]));
      end
    end
  endtask

  // Stream B (entry 1) takes 920 of its 1000 wire bytes with frame P in
  // receive cycle k. Frame X of stream A (entry 0) follows in k, but its
  // word 1, which carries the VLAN tag, waits until after the boundary of
  // k + 2. X is checked against stream A's count of cycle k, which is 0, so
  // X and the two frames of A in cycle k + 2 all pass.
  task automatic budget_pause();
    int k;
    for (int e = 0; e < 2; e++) begin
      ring_write(REG_STREAM + 4 * e + 2, 32'(STREAM_VLAN + e) | (32'(STREAM_EGRESS) << 16) | (32'd1 << 31));
      ring_write(REG_STREAM + 4 * e + 3, STREAM_BUDGET);
    end
    frame_vlan[1] = STREAM_VLAN + 1;

    rx_base = $realtime + 300.0;
    rx_running = 1'b1;
    k = 2;
    while ($realtime < rx_boundary(k) + 100.0) @(negedge rx_clk);
    receive_frame(1, 900);
    repeat (4) @(negedge rx_clk);
    receive_frame(2, 200, 1, rx_boundary(k + 2) + 100.0);
    repeat (4) @(negedge rx_clk);
    receive_frame(3, 700);
    repeat (4) @(negedge rx_clk);
    receive_frame(4, 200);
    if ($realtime >= rx_boundary(k + 3)) fail("the frames of stream A ran past receive cycle k + 2");
    #500;

    for (int id = 1; id <= 4; id++)
      if (!enq_seen[id]) fail($sformatf("frame %0d was not forwarded", id));
    if (enq_seen[2] && enq_frame_bin[2] != 2'((k + 2) % 3))
      fail($sformatf("frame 2 took bin %0d, expected %0d", enq_frame_bin[2], (k + 2) % 3));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    for (int r = 0; r < RECORDS; r++) records[r] = '0;
    for (int id = 0; id < FRAMES; id++) begin
      frame_length[id] = 0;
      frame_vlan[id] = STREAM_VLAN;
      enq_seen[id] = 1'b0;
      tx_seen[id] = 1'b0;
    end
    $readmemh($sformatf("tests/cases/%s/port.mem", test_name), records);
    scenario = 0;
    if (records[0][55:48] == REC_SCENARIO) scenario = int'(records[0][31:0]);
    if (scenario != SCENARIO_TAG_EDGE && scenario != SCENARIO_BUDGET_SPAN
        && scenario != SCENARIO_BUDGET_PARITY && scenario != SCENARIO_BUDGET_PAUSE) begin
      $display("BENCH FAIL no scenario for test '%s'", test_name);
      $finish;
    end

    reset_all();
    expect_register(REG_ID, 32'h43515001);
    case (scenario)
      SCENARIO_TAG_EDGE:     tag_edge();
      SCENARIO_BUDGET_SPAN:  budget_span();
      SCENARIO_BUDGET_PAUSE: budget_pause();
      default:               budget_parity();
    endcase

    // Counters against the run file
    for (int r = 1; r < RECORDS; r++) begin
      if (records[r][55:48] == REC_END) break;
      if (records[r][55:48] != REC_COUNTER) begin
        fail($sformatf("record %0d of the run file has kind %02h", r, records[r][55:48]));
        continue;
      end
      expect_register(int'(records[r][47:32]), records[r][31:0]);
    end
    finish_run();
  end

endmodule
