// ============================================================================
// port_tx_mac.sv : transmit gate and MAC transmit registers
// ============================================================================

module port_tx_mac (
  input  logic        tx_clk,
  input  logic        tx_held,
  input  logic        core_stopped,

  // Gate level, registered on core_clk
  input  logic        gate_open_core,

  // Transmit FIFO read
  input  logic        fifo_valid,
  input  logic [68:0] fifo_word,
  output logic        fifo_read,

  // MAC transmit
  output logic        mac_tx_valid,
  output logic [63:0] mac_tx_data,
  output logic [7:0]  mac_tx_ctrl,
  input  logic        mac_tx_ready,

  // Frame sent, to the core's drop count
  output logic        sent_toggle
);

  logic gate_open;
  logic in_frame;
  logic can_load;
  logic head_eof;

  // Listed crossing: the open level is a quasi-static level from core_clk
  cqf_sync #(.WIDTH(1)) u_gate_sync (
    .clk      (tx_clk),
    .async_in (gate_open_core),
    .sync_out (gate_open)
  );

  // A frame starts only while the gate is open, then runs to its end
  assign head_eof  = fifo_word[65];
  assign can_load  = !mac_tx_valid || mac_tx_ready;
  assign fifo_read = can_load && fifo_valid && (in_frame || gate_open);

  always_ff @(posedge tx_clk) begin
    if (tx_held) begin
      mac_tx_valid <= 1'b0;
      in_frame     <= 1'b0;
    end else if (can_load) begin
      mac_tx_valid <= fifo_read;
      if (fifo_read) begin
        in_frame <= !head_eof;
      end
    end
  end

  // A last word taken outside a reset ends a frame on the wire. The toggle
  // keeps its value through a transmit reset, so the core sees no false
  // edge, and is cleared only while the core side is in reset.
  always_ff @(posedge tx_clk) begin
    if (core_stopped) begin
      sent_toggle <= 1'b0;
    end else if (!tx_held && mac_tx_valid && mac_tx_ready && mac_tx_ctrl[1]) begin
      sent_toggle <= !sent_toggle;
    end
  end

  // MAC output registers
  always_ff @(posedge tx_clk) begin
    if (fifo_read) begin
      mac_tx_data <= fifo_word[63:0];
      mac_tx_ctrl <= {2'b00, fifo_word[68:66], 1'b0, head_eof, fifo_word[64]};
    end
  end

endmodule
