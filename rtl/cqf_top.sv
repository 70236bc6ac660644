// ============================================================================
// cqf_top.sv : engine top level
// ============================================================================

module cqf_top
  import cqf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [63:0]                 time_ns,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // MAC ports
  input  logic                        mac0_rx_clk,
  input  logic                        mac0_rx_rst_n,
  input  logic                        mac0_rx_valid,
  input  logic [63:0]                 mac0_rx_data,
  input  logic [7:0]                  mac0_rx_ctrl,
  input  logic                        mac0_tx_clk,
  input  logic                        mac0_tx_rst_n,
  output logic                        mac0_tx_valid,
  output logic [63:0]                 mac0_tx_data,
  output logic [7:0]                  mac0_tx_ctrl,
  input  logic                        mac0_tx_ready,

  input  logic                        mac1_rx_clk,
  input  logic                        mac1_rx_rst_n,
  input  logic                        mac1_rx_valid,
  input  logic [63:0]                 mac1_rx_data,
  input  logic [7:0]                  mac1_rx_ctrl,
  input  logic                        mac1_tx_clk,
  input  logic                        mac1_tx_rst_n,
  output logic                        mac1_tx_valid,
  output logic [63:0]                 mac1_tx_data,
  output logic [7:0]                  mac1_tx_ctrl,
  input  logic                        mac1_tx_ready,

  input  logic                        mac2_rx_clk,
  input  logic                        mac2_rx_rst_n,
  input  logic                        mac2_rx_valid,
  input  logic [63:0]                 mac2_rx_data,
  input  logic [7:0]                  mac2_rx_ctrl,
  input  logic                        mac2_tx_clk,
  input  logic                        mac2_tx_rst_n,
  output logic                        mac2_tx_valid,
  output logic [63:0]                 mac2_tx_data,
  output logic [7:0]                  mac2_tx_ctrl,
  input  logic                        mac2_tx_ready,

  input  logic                        mac3_rx_clk,
  input  logic                        mac3_rx_rst_n,
  input  logic                        mac3_rx_valid,
  input  logic [63:0]                 mac3_rx_data,
  input  logic [7:0]                  mac3_rx_ctrl,
  input  logic                        mac3_tx_clk,
  input  logic                        mac3_tx_rst_n,
  output logic                        mac3_tx_valid,
  output logic [63:0]                 mac3_tx_data,
  output logic [7:0]                  mac3_tx_ctrl,
  input  logic                        mac3_tx_ready,

  input  logic                        mac4_rx_clk,
  input  logic                        mac4_rx_rst_n,
  input  logic                        mac4_rx_valid,
  input  logic [63:0]                 mac4_rx_data,
  input  logic [7:0]                  mac4_rx_ctrl,
  input  logic                        mac4_tx_clk,
  input  logic                        mac4_tx_rst_n,
  output logic                        mac4_tx_valid,
  output logic [63:0]                 mac4_tx_data,
  output logic [7:0]                  mac4_tx_ctrl,
  input  logic                        mac4_tx_ready,

  input  logic                        mac5_rx_clk,
  input  logic                        mac5_rx_rst_n,
  input  logic                        mac5_rx_valid,
  input  logic [63:0]                 mac5_rx_data,
  input  logic [7:0]                  mac5_rx_ctrl,
  input  logic                        mac5_tx_clk,
  input  logic                        mac5_tx_rst_n,
  output logic                        mac5_tx_valid,
  output logic [63:0]                 mac5_tx_data,
  output logic [7:0]                  mac5_tx_ctrl,
  input  logic                        mac5_tx_ready,

  input  logic                        mac6_rx_clk,
  input  logic                        mac6_rx_rst_n,
  input  logic                        mac6_rx_valid,
  input  logic [63:0]                 mac6_rx_data,
  input  logic [7:0]                  mac6_rx_ctrl,
  input  logic                        mac6_tx_clk,
  input  logic                        mac6_tx_rst_n,
  output logic                        mac6_tx_valid,
  output logic [63:0]                 mac6_tx_data,
  output logic [7:0]                  mac6_tx_ctrl,
  input  logic                        mac6_tx_ready,

  input  logic                        mac7_rx_clk,
  input  logic                        mac7_rx_rst_n,
  input  logic                        mac7_rx_valid,
  input  logic [63:0]                 mac7_rx_data,
  input  logic [7:0]                  mac7_rx_ctrl,
  input  logic                        mac7_tx_clk,
  input  logic                        mac7_tx_rst_n,
  output logic                        mac7_tx_valid,
  output logic [63:0]                 mac7_tx_data,
  output logic [7:0]                  mac7_tx_ctrl,
  input  logic                        mac7_tx_ready,

  // Scan
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

endmodule
