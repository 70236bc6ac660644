// ============================================================================
// top_buffer.sv : shared cell buffer, write and read data paths
// ============================================================================

module top_buffer
  import cqf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Write data mux, select valid in the transfer cycle
  input  logic [PORTS-1:0][CELL_BITS-1:0]    enq_data,
  input  logic [PORTS-1:0]                   write_select,

  // Bank write
  input  logic                               write_valid,
  input  logic [CELL_ADDR_W-1:0]             write_addr,

  // Bank read in D1, data out in D3
  input  logic                               read_valid,
  input  logic [CELL_ADDR_W-1:0]             read_addr,
  output logic [CELL_BITS-1:0]               read_data
);

  // ---------------------------------------------------------------------------
  // Write data register
  // ---------------------------------------------------------------------------

  logic [CELL_BITS-1:0] write_mux;
  logic [CELL_BITS-1:0] write_data_q;

  always_comb begin
    write_mux = '0;
    for (int port = 0; port < PORTS; port++) begin
      write_mux = write_mux | (enq_data[port] & {CELL_BITS{write_select[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|write_select) begin
      write_data_q <= write_mux;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CELL_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = read_valid && (read_addr[10:8] == bank);
    assign write_here = write_valid && (write_addr[10:8] == bank);
    assign address    = read_here ? read_addr[7:0] : write_addr[7:0];

    for (genvar half = 0; half < 2; half++) begin : g_half
      cqf_sram_256x256 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (read_here || write_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (write_data_q[256*half +: 256]),
        .read_data    (bank_data[bank][256*half +: 256])
      );
    end

    one_access : assert property (@(posedge clk) disable iff (!rst_n)
      !(read_here && write_here));

  end

  // ---------------------------------------------------------------------------
  // Read mux and read data register
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]     read_select_q;
  logic [CELL_BITS-1:0] read_mux;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_select_q[bank] <= read_valid && (read_addr[10:8] == 3'(bank));
    end
  end

  always_comb begin
    read_mux = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_mux = read_mux | (bank_data[bank] & {CELL_BITS{read_select_q[bank]}});
    end
  end

  // Loaded in every cycle, since the partition takes it only with deq_valid
  always_ff @(posedge clk) begin
    read_data <= read_mux;
  end

endmodule
