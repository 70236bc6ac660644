// ============================================================================
// icg_model.v : behavioural clock gate for four-state simulation
// ============================================================================

// The latch is open while CLK is low. An unknown enable gives an unknown
// gated clock, so a gate that is never settled shows up downstream.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
