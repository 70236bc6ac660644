// ============================================================================
// cqf_ring_port_registers.sv : schedule registers and counters of one port
// ============================================================================

module cqf_ring_port_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        write,
  input  logic [4:0]  offset,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Schedule configuration
  output logic        commit,
  output logic        stop,
  output logic [63:0] start,
  output logic [1:0]  start_index,
  output logic [23:0] cycle_time,
  output logic [31:0] rx_offset,
  output logic [23:0] guard,
  output logic [11:0] cell_cap,

  // Status
  input  logic        running,
  input  logic        pending,
  input  logic        start_late,
  input  logic [11:0] cells_held,

  // Counter events
  input  logic        ev_overrun,
  input  logic [11:0] ev_overrun_cells,
  input  logic        ev_drop_over_cap,
  input  logic        ev_drop_no_cell
);

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [4:0] PORT_CTRL     = 5'h00;
  localparam logic [4:0] START_LO      = 5'h01;
  localparam logic [4:0] START_HI      = 5'h02;
  localparam logic [4:0] START_INDEX   = 5'h03;
  localparam logic [4:0] CYCLE_TIME    = 5'h04;
  localparam logic [4:0] RX_OFFSET     = 5'h05;
  localparam logic [4:0] GUARD         = 5'h06;
  localparam logic [4:0] CELL_CAP      = 5'h07;
  localparam logic [4:0] PORT_STATUS   = 5'h08;
  localparam logic [4:0] CELLS_HELD    = 5'h09;
  localparam logic [4:0] OVERRUN_CELLS = 5'h10;
  localparam logic [4:0] DROP_OVER_CAP = 5'h11;
  localparam logic [4:0] DROP_NO_CELL  = 5'h12;

  localparam logic [23:0] CYCLE_TIME_RESET = 24'd1200;
  localparam logic [11:0] CELL_CAP_RESET   = 12'd256;

  // --------------------------------------------------------------------------
  // Schedule registers
  // --------------------------------------------------------------------------

  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      start       <= 64'd0;
      start_index <= 2'd0;
      cycle_time  <= CYCLE_TIME_RESET;
      rx_offset   <= 32'd0;
      guard       <= 24'd0;
      cell_cap    <= CELL_CAP_RESET;
    end else if (write) begin
      case (offset)
        PORT_CTRL:   run           <= write_data[0];
        START_LO:    start[31:0]   <= write_data;
        START_HI:    start[63:32]  <= write_data;
        START_INDEX: start_index   <= write_data[1:0];
        CYCLE_TIME:  cycle_time    <= write_data[23:0];
        RX_OFFSET:   rx_offset     <= write_data;
        GUARD:       guard         <= write_data[23:0];
        CELL_CAP:    cell_cap      <= write_data[11:0];
        default: begin
        end
      endcase
    end
  end

  // Commit and stop pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      stop   <= 1'b0;
    end else begin
      commit <= write && offset == PORT_CTRL && write_data[0];
      stop   <= write && offset == PORT_CTRL && !write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Status and event inputs
  // --------------------------------------------------------------------------

  // These come from the timer and the queue manager across the die. They are
  // registered here so no such wire shares a cycle with the counter adders or
  // the read mux.
  logic        running_q;
  logic        pending_q;
  logic        start_late_q;
  logic [11:0] cells_held_q;
  logic        overrun_q;
  logic [11:0] overrun_cells_q;
  logic        drop_over_cap_q;
  logic        drop_no_cell_q;

  always_ff @(posedge clk) begin
    running_q       <= running;
    pending_q       <= pending;
    start_late_q    <= start_late;
    cells_held_q    <= cells_held;
    overrun_cells_q <= ev_overrun_cells;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q       <= 1'b0;
      drop_over_cap_q <= 1'b0;
      drop_no_cell_q  <= 1'b0;
    end else begin
      overrun_q       <= ev_overrun;
      drop_over_cap_q <= ev_drop_over_cap;
      drop_no_cell_q  <= ev_drop_no_cell;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] overrun_cells;
  logic [31:0] drop_over_cap;
  logic [31:0] drop_no_cell;

  cqf_ring_counter #(.AMOUNT_W(12)) u_overrun_cells (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (overrun_q),
    .amount      (overrun_cells_q),
    .count       (overrun_cells)
  );

  cqf_ring_counter u_drop_over_cap (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (drop_over_cap_q),
    .amount      (1'b1),
    .count       (drop_over_cap)
  );

  cqf_ring_counter u_drop_no_cell (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (drop_no_cell_q),
    .amount      (1'b1),
    .count       (drop_no_cell)
  );

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_comb begin
    case (offset)
      PORT_CTRL:     read_data = {31'd0, run};
      START_LO:      read_data = start[31:0];
      START_HI:      read_data = start[63:32];
      START_INDEX:   read_data = {30'd0, start_index};
      CYCLE_TIME:    read_data = {8'd0, cycle_time};
      RX_OFFSET:     read_data = rx_offset;
      GUARD:         read_data = {8'd0, guard};
      CELL_CAP:      read_data = {20'd0, cell_cap};
      PORT_STATUS:   read_data = {29'd0, start_late_q, pending_q, running_q};
      CELLS_HELD:    read_data = {20'd0, cells_held_q};
      OVERRUN_CELLS: read_data = overrun_cells;
      DROP_OVER_CAP: read_data = drop_over_cap;
      DROP_NO_CELL:  read_data = drop_no_cell;
      default:       read_data = 32'd0;
    endcase
  end

endmodule
