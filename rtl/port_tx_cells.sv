// ============================================================================
// port_tx_cells.sv : transmit cell buffer, bin check and unpacking
// ============================================================================

module port_tx_cells
  import cqf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Dequeue cell bus
  input  logic                 deq_valid,
  input  logic [CELL_BITS-1:0] deq_data,
  input  logic                 deq_last,
  input  logic [5:0]           deq_bytes,
  input  logic [1:0]           deq_bin,
  output logic                 deq_credit,

  // Cycle schedule, registered
  input  logic [1:0]           tx_bin,

  // Transmit FIFO write
  input  logic                 tx_held,
  input  logic                 sent_toggle,
  input  logic                 fifo_full,
  output logic                 fifo_write,
  output logic [68:0]          fifo_word,

  // Counter events
  output logic                 ev_tx_frame,
  output logic                 ev_drop_tag,
  output logic                 ev_drop_tx_reset
);

  localparam int SLOTS = 4;

  // ==========================================================================
  // Transmit buffer
  // ==========================================================================

  logic [SLOTS-1:0][CELL_BITS-1:0] slot_data;
  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_last;
  logic [SLOTS-1:0][5:0]           slot_bytes;
  logic [SLOTS-1:0][1:0]           slot_bin;
  logic [SLOTS-1:0]                write_select;
  logic [1:0]                      read_slot;
  logic [1:0]                      last_tx_bin;
  logic [1:0]                      previous_bin;
  logic                            boundary;
  logic                            free;

  assign boundary = tx_bin != last_tx_bin;

  always_ff @(posedge core_clk) begin
    last_tx_bin <= tx_bin;
  end

  // Bin that drained before the current one, which a restart can leave
  // more than one bin back
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      previous_bin <= 2'd2;
    end else if (boundary) begin
      previous_bin <= last_tx_bin;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_select <= SLOTS'(1);
      read_slot    <= '0;
    end else begin
      if (deq_valid) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      read_slot    <= read_slot + 2'(free);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 capture;
    logic [CELL_BITS-1:0] data_q;
    logic                 last_q;
    logic [5:0]           bytes_q;
    logic                 open;
    logic                 slot_clk;

    assign capture = deq_valid && write_select[s];

    // The next slot to be written takes deq_data in every cycle while it is
    // free, so its gate is enabled from registers alone. deq_valid, which
    // arrives with the partition's port budget, only marks the slot valid:
    // as the gate's enable it missed setup by 65 ps at SS, since the gate is
    // clocked ahead of its registers. A credit returns only after its slot
    // is freed, so no cell arrives for a slot that is still valid.
    assign open = write_select[s] && !slot_valid[s];

    cqf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (open),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q  <= deq_data;
      last_q  <= deq_last;
      bytes_q <= deq_bytes;
    end

    assign slot_data[s]  = data_q;
    assign slot_last[s]  = last_q;
    assign slot_bytes[s] = bytes_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (capture) begin
        slot_valid[s] <= 1'b1;
      end else if (free && read_slot == 2'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end

    // Cells still waiting at a boundary take the new draining bin, so a
    // leftover frame passes the check however many boundaries it waits. A
    // cell of the bin that drained until now, captured at the boundary, is
    // retagged with them.
    always_ff @(posedge core_clk) begin
      if (capture) begin
        slot_bin[s] <= (boundary && deq_bin == last_tx_bin) ? tx_bin : deq_bin;
      end else if (boundary) begin
        slot_bin[s] <= tx_bin;
      end
    end
  end

  // ==========================================================================
  // Bin check and unpacking
  // ==========================================================================

  logic                        head_valid;
  logic [CELL_WORDS-1:0][63:0] head_words;
  logic                        head_last;
  logic [5:0]                  head_bytes;
  logic [1:0]                  head_bin;
  logic [1:0]                  head_tag;
  logic                        bin_ok;
  logic                        in_frame;
  logic                        dropping;
  logic [2:0]                  word_index;
  logic                        at_start;
  logic                        cell_done;
  logic                        cut;
  logic                        reject;
  logic                        sof;
  logic                        eof;

  assign head_valid = slot_valid[read_slot];
  assign head_words = slot_data[read_slot];
  assign head_last  = slot_last[read_slot];
  assign head_bytes = slot_bytes[read_slot];
  assign head_bin   = slot_bin[read_slot];

  // The head is checked with the tag that the boundary gives it
  assign head_tag   = boundary ? tx_bin : head_bin;
  assign bin_ok     = (head_tag == tx_bin) || (head_tag == previous_bin);
  assign at_start   = head_valid && !in_frame && !dropping;

  // A transmit reset cuts the frame in progress, and every cell up to the
  // frame's last is freed without a write.
  assign cut    = tx_held && (at_start || in_frame);
  assign reject = !tx_held && at_start && !bin_ok;

  assign fifo_write = !tx_held && head_valid && !dropping && !reject && !fifo_full;
  assign cell_done  = word_index == head_bytes[5:3];
  assign free       = head_valid && ((tx_held || dropping || reject) || (fifo_write && cell_done));

  assign sof       = at_start;
  assign eof       = head_last && cell_done;
  assign fifo_word = {eof ? head_bytes[2:0] : 3'd0, eof, sof, head_words[word_index]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_frame   <= 1'b0;
      dropping   <= 1'b0;
      word_index <= '0;
    end else if (cut || reject) begin
      in_frame   <= 1'b0;
      dropping   <= !(head_valid && head_last);
      word_index <= '0;
    end else if (dropping && head_valid) begin
      dropping   <= !head_last;
    end else if (fifo_write) begin
      in_frame   <= !eof;
      word_index <= cell_done ? 3'd0 : word_index + 3'd1;
    end
  end

  // ==========================================================================
  // Frames past the cell buffer
  // ==========================================================================

  // Frames whose last word is in the transmit FIFO or on the MAC. The MAC
  // side toggles for each frame whose last word it takes outside a reset. A
  // transmit reset clears the FIFO, so the frames still counted once the
  // hold has lasted longer than the toggle takes to cross are lost.
  logic       sent_sync;
  logic       sent_seen;
  logic       sent;
  logic [2:0] held_age;
  logic       settled;
  logic [4:0] flight;
  logic [4:0] lost;
  logic       count_lost;

  cqf_sync #(.WIDTH(1)) u_sent_sync (
    .clk      (core_clk),
    .async_in (sent_toggle),
    .sync_out (sent_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_seen <= 1'b0;
    end else begin
      sent_seen <= sent_sync;
    end
  end

  assign sent = sent_sync != sent_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !tx_held) begin
      held_age <= '0;
    end else if (!settled) begin
      held_age <= held_age + 3'd1;
    end
  end

  assign settled    = held_age == 3'd7;
  assign count_lost = lost != '0 && !cut;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || settled) begin
      flight <= '0;
    end else begin
      flight <= flight + 5'(fifo_write && eof) - 5'(sent && flight != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost + (settled ? flight : 5'd0) - 5'(count_lost);
    end
  end

  // ==========================================================================
  // Credits and counter events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_credit       <= 1'b0;
      ev_tx_frame      <= 1'b0;
      ev_drop_tag      <= 1'b0;
      ev_drop_tx_reset <= 1'b0;
    end else begin
      deq_credit       <= free;
      ev_tx_frame      <= fifo_write && sof;
      ev_drop_tag      <= reject;
      ev_drop_tx_reset <= cut || count_lost;
    end
  end

endmodule
