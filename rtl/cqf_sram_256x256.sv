// ============================================================================
// cqf_sram_256x256.sv : single-port 256x256 SRAM with gated clock
// ============================================================================

module cqf_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  cqf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
