// ============================================================================
// port_pack.sv : cell packing and enqueue cell bus
// ============================================================================

module port_pack
  import cqf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Words from port_rx_parse
  output logic                 pack_ready,
  input  logic                 word_write,
  input  logic [2:0]           word_slot,
  input  logic [63:0]          word_data,
  input  logic                 cell_close,
  input  logic                 close_last,
  input  logic [5:0]           close_bytes,
  input  logic                 frame_start,
  input  logic [1:0]           frame_bin,

  // Verdict from port_classify
  input  logic                 match_known,
  input  logic                 match_hit,
  input  logic [2:0]           frame_egress,
  input  logic                 verdict_known,
  input  logic                 verdict_drop,

  // Enqueue cell bus
  output logic                 enq_valid,
  output logic [CELL_BITS-1:0] enq_data,
  output logic                 enq_first,
  output logic                 enq_last,
  output logic [5:0]           enq_bytes,
  output logic [2:0]           enq_dest,
  output logic [1:0]           enq_bin,
  output logic                 enq_drop,
  input  logic                 enq_ready
);

  // ==========================================================================
  // Cell assembly
  // ==========================================================================

  logic [CELL_WORDS-1:0][63:0] cell_words;
  logic                        cell_full;
  logic                        cell_last;
  logic [5:0]                  cell_bytes;

  for (genvar w = 0; w < CELL_WORDS; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    cqf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_write && word_slot == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_data;
    end

    assign cell_words[w] = word_q;
  end

  always_ff @(posedge core_clk) begin
    if (cell_close) begin
      cell_last  <= close_last;
      cell_bytes <= close_bytes;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic sent_any;
  logic spare_valid;
  logic send;
  logic discard;
  logic leave;
  logic send_now;

  // Cells leave once the match is known. The last cell also waits for the
  // verdict and carries it. A frame that has sent nothing is dropped here.
  always_comb begin
    if (cell_last) begin
      send    = verdict_known && !(verdict_drop && !sent_any);
      discard = verdict_known && verdict_drop && !sent_any;
    end else begin
      send    = match_known && match_hit;
      discard = match_known && !match_hit;
    end
  end

  assign send_now   = cell_full && send && !spare_valid;
  assign leave      = send_now || (cell_full && discard);
  assign pack_ready = !cell_full;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cell_full <= 1'b0;
    end else if (cell_close) begin
      cell_full <= 1'b1;
    end else if (leave) begin
      cell_full <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      sent_any <= 1'b0;
    end else if (send_now) begin
      sent_any <= 1'b1;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Cell attributes: {first, last, bytes, dest, bin, drop}
  logic [13:0]          cell_attr;
  logic [CELL_BITS-1:0] spare_data;
  logic [13:0]          spare_attr;
  logic                 transfer;
  logic                 load_enq;
  logic                 load_spare;
  logic                 enq_from_spare;
  logic                 enq_clk;
  logic                 spare_clk;

  assign cell_attr = {!sent_any, cell_last, cell_bytes, frame_egress, frame_bin,
                      cell_last && verdict_drop};

  assign transfer       = enq_valid && enq_ready;
  assign enq_from_spare = transfer && spare_valid;
  assign load_enq       = enq_from_spare || (send_now && (!enq_valid || transfer));
  assign load_spare     = send_now && enq_valid && !transfer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      enq_valid   <= load_enq || (enq_valid && !transfer);
      spare_valid <= load_spare || (spare_valid && !transfer);
    end
  end

  // Output register bank
  cqf_clock_gate u_enq_gate (
    .clk         (core_clk),
    .enable      (load_enq),
    .test_enable (scan_en),
    .gated_clk   (enq_clk)
  );

  // The source is chosen by spare_valid alone, to keep enq_ready off the
  // select of the wide data mux
  always_ff @(posedge enq_clk) begin
    if (spare_valid) begin
      enq_data <= spare_data;
      {enq_first, enq_last, enq_bytes, enq_dest, enq_bin, enq_drop} <= spare_attr;
    end else begin
      enq_data <= cell_words;
      {enq_first, enq_last, enq_bytes, enq_dest, enq_bin, enq_drop} <= cell_attr;
    end
  end

  // Spare register bank
  cqf_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= cell_words;
    spare_attr <= cell_attr;
  end

endmodule
