// ============================================================================
// cqf_ring_counter.sv : 32-bit wrapping event counter
// ============================================================================

module cqf_ring_counter #(
  parameter int AMOUNT_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                event_valid,
  input  logic [AMOUNT_W-1:0] amount,
  output logic [31:0]         count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (event_valid) begin
      count <= count + 32'(amount);
    end
  end

endmodule
