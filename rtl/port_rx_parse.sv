// ============================================================================
// port_rx_parse.sv : receive frame parser and arrival bin capture
// ============================================================================

module port_rx_parse (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_held,

  // Receive FIFO read
  input  logic        fifo_valid,
  input  logic [70:0] fifo_word,
  output logic        fifo_read,

  // Cycle schedule, registered
  input  logic [1:0]  rx_bin,

  // Words to port_pack
  input  logic        pack_ready,
  output logic        word_write,
  output logic [2:0]  word_slot,
  output logic [63:0] word_data,
  output logic        cell_close,
  output logic        close_last,
  output logic [5:0]  close_bytes,

  // Frame to port_classify and port_pack
  output logic        frame_start,
  output logic [1:0]  frame_bin,
  output logic [47:0] frame_da,
  output logic [11:0] frame_vlan,
  output logic        header_valid,
  output logic        frame_end,
  output logic        end_truncated,
  output logic        end_error,
  output logic [10:0] end_bytes,

  // Counter event
  output logic        ev_rx_frame
);

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic        word_valid;
  logic [70:0] word;
  logic        word_sof;
  logic        word_eof;
  logic        word_err;
  logic [2:0]  word_last;
  logic        word_trunc;
  logic        consume;

  assign word_data  = word[63:0];
  assign word_sof   = word[64];
  assign word_eof   = word[65];
  assign word_err   = word[66];
  assign word_last  = word[69:67];
  assign word_trunc = word[70];

  assign fifo_read = !word_valid || consume;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || rx_held) begin
      word_valid <= 1'b0;
    end else if (fifo_read) begin
      word_valid <= fifo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read && fifo_valid) begin
      word <= fifo_word;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic       in_frame;
  logic [7:0] word_index;
  logic [7:0] index;
  logic       abort_reset;
  logic       abort_sof;
  logic       start;
  logic       body;
  logic       skip;
  logic       go;
  logic       take;
  logic       ends;
  logic       too_short;
  logic       too_long;
  logic       cut_long;
  logic [2:0] bytes_last;

  assign abort_reset = rx_held && in_frame;
  assign abort_sof   = !rx_held && word_valid && word_sof && in_frame;
  assign start       = !rx_held && word_valid && word_sof && !in_frame;
  assign body        = !rx_held && word_valid && !word_sof && in_frame;
  assign skip        = !rx_held && word_valid && !word_sof && !in_frame;

  assign go      = (abort_reset || abort_sof || start || body) && pack_ready;
  assign take    = (start || body) && pack_ready;
  assign consume = take || skip;
  assign index   = start ? 8'd0 : word_index;

  // Length checks on the word index and the last word's byte count. A word
  // at index 190 without EOF already makes the frame longer than 1522 bytes,
  // so the frame is closed there and never exceeds 24 cells.
  assign too_short = (index < 8'd7) || (index == 8'd7 && word_last != 3'd7);
  assign too_long  = (index == 8'd190) && (word_last > 3'd1);
  assign cut_long  = !word_eof && (index == 8'd190);
  assign ends      = word_eof || cut_long;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_frame <= 1'b0;
    end else if (go) begin
      in_frame <= take && !ends;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      word_index <= index + 8'd1;
    end
  end

  // ==========================================================================
  // Cell words
  // ==========================================================================

  assign bytes_last = word_eof ? word_last : 3'd7;

  assign word_write = take;
  assign word_slot  = index[2:0];
  assign cell_close = go && (!take || ends || index[2:0] == 3'd7);
  assign close_last = !take || ends;

  // An abort closes the cell without a new word. The cell may hold only
  // words already sent, which is harmless because it always carries a drop.
  always_comb begin
    if (take) begin
      close_bytes = {index[2:0], bytes_last};
    end else begin
      close_bytes = {word_index[2:0] - 3'd1, 3'd7};
    end
  end

  // ==========================================================================
  // Header and arrival bin
  // ==========================================================================

  logic vlan_tagged;

  assign frame_start  = start && pack_ready;
  assign header_valid = body && pack_ready && (word_index == 8'd1);
  assign ev_rx_frame  = frame_start;
  assign vlan_tagged       = (word_data[39:32] == 8'h81) && (word_data[47:40] == 8'h00);

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      frame_bin <= rx_bin;
      frame_da  <= {word_data[7:0], word_data[15:8], word_data[23:16],
                    word_data[31:24], word_data[39:32], word_data[47:40]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_valid) begin
      frame_vlan <= vlan_tagged ? {word_data[51:48], word_data[63:56]} : 12'd0;
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  assign frame_end     = go && close_last;
  assign end_truncated = abort_reset || (take && word_trunc);
  assign end_error     = abort_sof || cut_long || (word_eof && (word_err || too_short || too_long));
  assign end_bytes     = {index, word_last};

endmodule
