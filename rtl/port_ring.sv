// ============================================================================
// port_ring.sv : partition ring node and registers
// ============================================================================

module port_ring
  import cqf_pkg::*;
#(
  parameter int STREAM_ENTRIES = 16,
  parameter int INDEX_W        = 5
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Stream table commit, to port_classify
  output logic                        stream_write,
  output logic [INDEX_W-1:0]          stream_index,
  output logic [47:0]                 stream_da,
  output logic [11:0]                 stream_vlan,
  output logic [2:0]                  stream_egress,
  output logic                        stream_valid,
  output logic [23:0]                 stream_budget,

  // Stream table read, from port_classify
  output logic [INDEX_W-1:0]          stream_read_index,
  input  logic [47:0]                 stream_read_da,
  input  logic [11:0]                 stream_read_vlan,
  input  logic [2:0]                  stream_read_egress,
  input  logic                        stream_read_valid,
  input  logic [23:0]                 stream_read_budget,

  // Status
  input  logic                        rx_side_in_reset,
  input  logic                        tx_side_in_reset,

  // Counter events
  input  logic                        ev_rx_frame,
  input  logic                        ev_fwd_frame,
  input  logic                        ev_drop_no_match,
  input  logic                        ev_drop_mac_error,
  input  logic                        ev_drop_over_budget,
  input  logic                        ev_drop_truncated,
  input  logic                        ev_tx_frame,
  input  logic                        ev_drop_tag,
  input  logic                        ev_drop_tx_reset
);

endmodule
