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
  logic banks_full;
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

  assign send_now   = cell_full && send && !banks_full;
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

  // Two banks with registered pointers, so that every gate enable comes from
  // registers. enq_ready arrives with the port budget and missed the enables
  // of gates clocked 160 ps ahead of their registers. A hold mux at the
  // register inputs would put it on 526 selects, while the outputs had about
  // 115 ps to spare for a mux with a registered select.
  localparam int READ_COPIES = CELL_WORDS + 1;

  // Cell attributes: {first, last, bytes, dest, bin, drop}
  logic [13:0]                 cell_attr;
  logic [1:0][CELL_BITS-1:0]   bank_data;
  logic [1:0][13:0]            bank_attr;
  logic                        transfer;
  logic                        write_bank;
  logic [READ_COPIES-1:0][1:0] read_select;

  assign cell_attr = {!sent_any, cell_last, cell_bytes, frame_egress, frame_bin,
                      cell_last && verdict_drop};

  assign transfer = enq_valid && enq_ready;

  // Occupancy and write pointer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_valid  <= 1'b0;
      banks_full <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      enq_valid  <= send_now || banks_full || (enq_valid && !transfer);
      banks_full <= (send_now && enq_valid && !transfer) || (banks_full && !transfer);
      write_bank <= write_bank ^ send_now;
    end
  end

  // One-hot read pointer, one copy for each output word and one for the
  // attributes, kept apart in synthesis. Each copy drives at most 64 selects,
  // and two flops per copy let the output mux map to AND-OR cells.
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        read_select[c] <= 2'b01;
      end else if (transfer) begin
        read_select[c] <= {read_select[c][0], read_select[c][1]};
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    cqf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (send_now && write_bank == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data[b] <= cell_words;
      bank_attr[b] <= cell_attr;
    end
  end

  // Output mux
  for (genvar w = 0; w < CELL_WORDS; w++) begin : g_out_word
    assign enq_data[w*64 +: 64] = {64{read_select[w][0]}} & bank_data[0][w*64 +: 64]
                                | {64{read_select[w][1]}} & bank_data[1][w*64 +: 64];
  end

  assign {enq_first, enq_last, enq_bytes, enq_dest, enq_bin, enq_drop} =
      {14{read_select[CELL_WORDS][0]}} & bank_attr[0]
    | {14{read_select[CELL_WORDS][1]}} & bank_attr[1];

endmodule
