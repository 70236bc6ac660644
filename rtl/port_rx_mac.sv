// ============================================================================
// port_rx_mac.sv : MAC receive registers and frame delimiting
// ============================================================================

module port_rx_mac
  import cqf_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_held,

  // MAC receive
  input  logic                  mac_rx_valid,
  input  logic [63:0]           mac_rx_data,
  input  logic [7:0]            mac_rx_ctrl,

  // Receive FIFO write
  output logic                  fifo_write,
  output logic [70:0]           fifo_word,
  input  logic                  fifo_full,
  input  logic                  fifo_almost_full
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_ctrl;

  always_ff @(posedge rx_clk) begin
    if (rx_held) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mac_rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    in_data <= mac_rx_data;
    in_ctrl <= mac_rx_ctrl;
  end

  // ==========================================================================
  // Frame delimiting
  // ==========================================================================

  logic       in_sof;
  logic       in_eof;
  logic       in_frame;
  logic       frame_word;
  logic       closes;
  logic       cut;
  logic [2:0] word_last;

  assign in_sof     = in_ctrl[CTRL_SOF];
  assign in_eof     = in_ctrl[CTRL_EOF];
  assign frame_word = in_valid && (in_sof || in_frame);
  assign closes     = in_eof;

  // One entry is kept free for a closing word, so a frame cut by a full FIFO
  // always reaches the core side with its truncation mark. A SOF that finds
  // the FIFO completely full is lost with its frame.
  assign cut        = frame_word && !closes && fifo_almost_full && !fifo_full;
  assign fifo_write = frame_word && (closes ? !fifo_full : !fifo_almost_full || cut);

  always_ff @(posedge rx_clk) begin
    if (rx_held) begin
      in_frame <= 1'b0;
    end else if (frame_word) begin
      in_frame <= fifo_write && !closes && !cut;
    end
  end

  // Receive FIFO word: {trunc, last, err, eof, sof, data}
  assign word_last = cut ? 3'd7 : in_ctrl[CTRL_LAST_HI:CTRL_LAST_LO];

  assign fifo_word = {cut, word_last, in_ctrl[CTRL_ERR], in_eof || cut, in_sof, in_data};

endmodule
