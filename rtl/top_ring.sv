// ============================================================================
// top_ring.sv : top ring node and port configuration
// ============================================================================

module top_ring
  import cqf_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Port schedule configuration, to top_timer
  output logic [PORTS-1:0]            cfg_commit,
  output logic [PORTS-1:0]            cfg_stop,
  output logic [PORTS-1:0][63:0]      cfg_start,
  output logic [PORTS-1:0][1:0]       cfg_start_index,
  output logic [PORTS-1:0][23:0]      cfg_cycle_time,
  output logic [PORTS-1:0][31:0]      cfg_rx_offset,
  output logic [PORTS-1:0][23:0]      cfg_guard,
  output logic [PORTS-1:0][11:0]      cfg_cell_cap,

  // Status
  input  logic [PORTS-1:0]            port_running,
  input  logic [PORTS-1:0]            port_pending,
  input  logic [PORTS-1:0]            port_start_late,
  input  logic [PORTS-1:0][11:0]      cells_held,
  input  logic [11:0]                 free_cells,
  input  logic                        init_done,

  // Counter events
  input  logic [PORTS-1:0]            ev_overrun,
  input  logic [PORTS-1:0][11:0]      ev_overrun_cells,
  input  logic [PORTS-1:0]            ev_drop_over_cap,
  input  logic [PORTS-1:0]            ev_drop_no_cell
);

endmodule
