// ============================================================================
// cqf_port.sv : port partition
// ============================================================================

module cqf_port
  import cqf_pkg::*;
#(
  parameter int STREAM_ENTRIES = 16
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_clk,
  input  logic                        tx_rst_n,

  // MAC receive
  input  logic                        mac_rx_valid,
  input  logic [63:0]                 mac_rx_data,
  input  logic [7:0]                  mac_rx_ctrl,

  // MAC transmit
  output logic                        mac_tx_valid,
  output logic [63:0]                 mac_tx_data,
  output logic [7:0]                  mac_tx_ctrl,
  input  logic                        mac_tx_ready,

  // Enqueue cell bus
  output logic                        enq_valid,
  output logic [CELL_BITS-1:0]        enq_data,
  output logic                        enq_first,
  output logic                        enq_last,
  output logic [5:0]                  enq_bytes,
  output logic [2:0]                  enq_dest,
  output logic [1:0]                  enq_bin,
  output logic                        enq_drop,
  input  logic                        enq_ready,

  // Dequeue cell bus
  input  logic                        deq_valid,
  input  logic [CELL_BITS-1:0]        deq_data,
  input  logic                        deq_last,
  input  logic [5:0]                  deq_bytes,
  input  logic [1:0]                  deq_bin,
  output logic                        deq_credit,

  // Cycle schedule
  input  logic                        cyc_rx_start,
  input  logic [1:0]                  cyc_rx_bin,
  input  logic [1:0]                  cyc_tx_bin,
  input  logic                        cyc_tx_open,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Scan
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
