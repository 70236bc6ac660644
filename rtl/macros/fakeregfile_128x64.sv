// ============================================================================
// fakeregfile_128x64.sv : simulation model, 1R1W 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write, bit by bit where wmask_in is 1
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read. Both clocks come from one source, so a write pending on wen_in is
  // taken as made at this edge, and the bits it writes read as unknown.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wen_in && waddr_in == raddr_in && wmask_in[bit_index]) begin
          rdata_out[bit_index] <= 1'bx;
        end else begin
          rdata_out[bit_index] <= memory[raddr_in][bit_index];
        end
      end
    end
  end

endmodule
