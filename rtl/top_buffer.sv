// ============================================================================
// top_buffer.sv : shared cell buffer, write and read data paths
// ============================================================================

module top_buffer
  import cqf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Enqueue cell data, and the arbiter's next enq_ready
  input  logic [PORTS-1:0][CELL_BITS-1:0]    enq_data,
  input  logic [PORTS-1:0]                   write_select_next,

  // Bank write, requested by the enqueue and placed by the buffer manager
  input  logic                               write_wanted,
  input  logic                               write_found,
  input  logic [BANKS-1:0]                   write_bank,
  input  logic [7:0]                         write_index,

  // Bank read issued in D0 and made in D1, data out in D3
  input  logic                               read_next_valid,
  input  logic [CELL_ADDR_W-1:0]             read_next_addr,
  output logic [3:0][CELL_BITS-1:0]          read_data
);

  // ---------------------------------------------------------------------------
  // E1 column registers
  // ---------------------------------------------------------------------------

  localparam int COLUMNS = 4;

  logic [PORTS-1:0][CELL_WORDS-1:0]  write_select_q;
  logic [COLUMNS-1:0]                write_active_q;
  logic [COLUMNS-1:0]                write_gate_q;
  logic [COLUMNS-1:0][CELL_BITS-1:0] write_column;

  // Grant copies, one for each port and cell word, kept apart in synthesis so
  // that each drives the 64 AND gates of its word in one column.
  for (genvar port = 0; port < PORTS; port++) begin : g_write_select
    for (genvar word = 0; word < CELL_WORDS; word++) begin : g_word
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_select_q[port][word] <= 1'b0;
        end else begin
          write_select_q[port][word] <= write_select_next[port];
        end
      end
    end
  end

  // A column register is clocked in its transfer cycle and in the next one,
  // in which it loads zero unless the column transfers again. The bank write
  // merges the four registers by OR, so an idle column must hold zero. Reset
  // opens every gate to clear them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= '0;
      write_gate_q   <= '1;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        write_active_q[column] <= write_select_next[column] || write_select_next[column + 4];
        write_gate_q[column]   <= write_select_next[column] || write_select_next[column + 4]
                                  || write_active_q[column];
      end
    end
  end

  // Partitions c and c + 4 share column c
  for (genvar column = 0; column < COLUMNS; column++) begin : g_write_column
    logic                 column_clk;
    logic [CELL_BITS-1:0] selected;
    logic [CELL_BITS-1:0] write_column_q;

    top_cell_select u_select (
      .data     ({enq_data[column + 4], enq_data[column]}),
      .select   ({write_select_q[column + 4], write_select_q[column]}),
      .selected (selected)
    );

    cqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_gate_q[column]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      write_column_q <= selected;
    end

    assign write_column[column] = write_column_q;
  end

  // ---------------------------------------------------------------------------
  // E2 write data merge
  // ---------------------------------------------------------------------------

  // Kept modules, so that each partial bus crosses the centre line once. The
  // merged bus runs from the centre back out to every column's banks. Both
  // segments stay in E2, because a further stage would move the bank write
  // out of the allocation cycle.
  logic [CELL_BITS-1:0] write_west;
  logic [CELL_BITS-1:0] write_east;
  logic [CELL_BITS-1:0] write_data;

  top_cell_merge u_write_west (
    .data   ({write_column[1], write_column[0]}),
    .merged (write_west)
  );

  top_cell_merge u_write_east (
    .data   ({write_column[3], write_column[2]}),
    .merged (write_east)
  );

  top_cell_merge u_write_centre (
    .data   ({write_east, write_west}),
    .merged (write_data)
  );

`ifndef SYNTHESIS
  // The merge is an OR, so a column register that still held a cell would
  // corrupt the next. The check starts once rst_n has been low.
  logic merge_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_reset_seen <= 1'b1;
    end
  end

  one_column : assert property (@(posedge clk) disable iff (!rst_n || !merge_reset_seen)
    $countones({|write_column[3], |write_column[2], |write_column[1], |write_column[0]}) <= 1);
`endif

  // ---------------------------------------------------------------------------
  // D1 read address
  // ---------------------------------------------------------------------------

  // Each bank row takes its own copy of the D1 index, and each bank its own
  // read flag. The copies are kept apart, because one register would drive
  // all 16 macros across the spine.
  localparam int ROWS      = 2;
  localparam int ROW_BANKS = BANKS / ROWS;

  logic [ROWS-1:0][7:0] read_index;
  logic [BANKS-1:0]     read_here;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    (* keep *)
    always_ff @(posedge clk) begin
      read_index[row] <= read_next_addr[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_here <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_here[bank] <= read_next_valid && read_next_addr[10:8] == 3'(bank);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CELL_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic       write_here;
    logic [7:0] address;

    assign write_here = write_wanted && write_found && write_bank[bank];
    assign address    = read_here[bank] ? read_index[bank / ROW_BANKS] : write_index;

    for (genvar half = 0; half < 2; half++) begin : g_half
      cqf_sram_256x256 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (read_here[bank] || write_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (write_data[256*half +: 256]),
        .read_data    (bank_data[bank][256*half +: 256])
      );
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

    one_access : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(read_here[bank] && write_here));
`endif

  end

  // ---------------------------------------------------------------------------
  // D2 read mux and read data register
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CELL_WORDS-1:0] read_select_q;
  logic [CELL_BITS-1:0]             read_mux;
  logic [3:0][CELL_BITS-1:0]        read_data_q;

  // Read flag copies, one for each bank and cell word, kept apart in synthesis
  // so that each drives the 64 AND gates of its word
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_select
    for (genvar word = 0; word < CELL_WORDS; word++) begin : g_word
      (* keep *)
      always_ff @(posedge clk) begin
        read_select_q[bank][word] <= read_here[bank];
      end
    end
  end

  top_cell_mux u_read_mux (
    .data     (bank_data),
    .select   (read_select_q),
    .selected (read_mux)
  );

  // Loaded in every cycle, since the partition takes it only with
  // deq_valid. The register stands at the center in four copies, each
  // driving the two partitions of one column: one register for all eight
  // sent the dequeue bus along both row channels (run top-13).
  for (genvar column = 0; column < 4; column++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      read_data_q[column] <= read_mux;
    end
  end

  assign read_data = read_data_q;

endmodule
