// ============================================================================
// cqf_async_fifo.sv : asynchronous word FIFO with reset handshake
// ============================================================================

module cqf_async_fifo #(
  parameter int WIDTH        = 72,
  parameter int DEPTH        = 8,
  parameter int WRITE_SETTLE = 1,
  parameter int READ_SETTLE  = 1,
  parameter int ADDR_W       = $clog2(DEPTH)
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_almost_full,
  output logic             write_held,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_held,
  output logic             read_far_stopped
);

  localparam int WRITE_COUNT_W = $clog2(WRITE_SETTLE + 1);
  localparam int READ_COUNT_W  = $clog2(READ_SETTLE + 1);

  // Reset sequence of each side, run after its own reset ends:
  //   DRAIN    wait until the far side has withdrawn its answer to the
  //            previous request, so a stale answer is never taken
  //   REQUEST  raise the request and wait for the answer, which the far
  //            side gives only while it is held with its pointer at zero
  //   SETTLE   clear the own pointer, then keep it at zero for SETTLE
  //            cycles, which must exceed one far clock period so the far
  //            side samples zero before it sees this side leave reset
  //   RUN      drop the request and the in-reset level
  // The far side holds while it sees this side's synchronized reset or
  // in-reset level. The reset synchronizer asserts without a clock, so the
  // far side follows even while this side's clock is stopped.
  // The reset is seen for one more far cycle after it ends, because the
  // in-reset level may rise only one near cycle before the reset ends and
  // the two cross in separate synchronizers.
  typedef enum logic [1:0] {
    DRAIN,
    REQUEST,
    SETTLE,
    RUN
  } reset_state_t;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR_W:0]          write_ptr;
  logic [ADDR_W:0]          write_gray;
  logic [ADDR_W:0]          write_ptr_next;
  logic [ADDR_W:0]          write_gray_next;
  logic [ADDR_W:0]          write_gray_after;
  logic [ADDR_W:0]          read_gray_seen;
  logic [ADDR_W:0]          read_gray_full;
  reset_state_t             write_state;
  logic [WRITE_COUNT_W-1:0] write_count;
  logic                     write_in_reset;
  logic                     write_request;
  logic                     write_answer;
  logic                     write_clear;
  logic                     write_cleared;
  logic                     write_go;
  logic                     read_rst_seen_n;
  logic                     read_rst_late_n;
  logic                     read_in_reset_seen;
  logic                     read_request_seen;
  logic                     read_answer_seen;
  logic                     read_stopped;
  logic [WIDTH-1:0]         memory [DEPTH];

  logic                     read_in_reset;
  logic                     read_request;
  logic                     read_answer;
  logic [ADDR_W:0]          read_gray;

  cqf_sync #(.WIDTH(ADDR_W + 1)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  cqf_sync #(.WIDTH(4)) u_read_status_sync (
    .clk      (write_clk),
    .async_in ({read_rst_n, read_in_reset, read_request, read_answer}),
    .sync_out ({read_rst_seen_n, read_in_reset_seen, read_request_seen, read_answer_seen})
  );

  // Reset sequence, write end
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_state    <= DRAIN;
      write_in_reset <= 1'b1;
      write_request  <= 1'b0;
    end else begin
      case (write_state)
        DRAIN: begin
          if (!read_answer_seen) begin
            write_state   <= REQUEST;
            write_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (read_answer_seen) begin
            write_state <= SETTLE;
            write_count <= WRITE_COUNT_W'(WRITE_SETTLE - 1);
          end
        end
        SETTLE: begin
          if (write_count == '0) begin
            write_state    <= RUN;
            write_in_reset <= 1'b0;
            write_request  <= 1'b0;
          end else begin
            write_count <= write_count - 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold and clear
  always_ff @(posedge write_clk) begin
    read_rst_late_n <= read_rst_seen_n;
  end

  assign read_stopped = !read_rst_seen_n || !read_rst_late_n || read_in_reset_seen;
  assign write_held   = !write_rst_n || write_in_reset || read_stopped;
  assign write_clear  = read_stopped || (write_state == REQUEST && read_answer_seen);

  // Answer to the read side's request
  always_ff @(posedge write_clk) begin
    write_cleared <= write_clear;
    write_answer  <= read_request_seen && write_cleared;
  end

  // Full flags
  assign read_gray_full    = {~read_gray_seen[ADDR_W:ADDR_W-1], read_gray_seen[ADDR_W-2:0]};
  assign write_full        = write_held || (write_gray == read_gray_full);
  assign write_almost_full = write_full || (write_gray_after == read_gray_full);

  // Pointers
  assign write_go        = write_enable && !write_full;
  assign write_ptr_next  = write_ptr + 1'b1;
  assign write_gray_next = write_ptr_next ^ (write_ptr_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr        <= '0;
      write_gray       <= '0;
      write_gray_after <= (ADDR_W + 1)'(1);
    end else if (write_go) begin
      write_ptr        <= write_ptr_next;
      write_gray       <= write_gray_next;
      write_gray_after <= (write_ptr_next + 1'b1) ^ ((write_ptr_next + 1'b1) >> 1);
    end
  end

  // Storage
  always_ff @(posedge write_clk) begin
    if (write_go) begin
      memory[write_ptr[ADDR_W-1:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [ADDR_W:0]         read_ptr;
  logic [ADDR_W:0]         read_ptr_next;
  logic [ADDR_W:0]         write_gray_seen;
  reset_state_t            read_state;
  logic [READ_COUNT_W-1:0] read_count;
  logic                    read_clear;
  logic                    read_cleared;
  logic                    read_go;
  logic                    write_rst_seen_n;
  logic                    write_rst_late_n;
  logic                    write_in_reset_seen;
  logic                    write_request_seen;
  logic                    write_answer_seen;
  logic                    write_stopped;

  cqf_sync #(.WIDTH(ADDR_W + 1)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  cqf_sync #(.WIDTH(4)) u_write_status_sync (
    .clk      (read_clk),
    .async_in ({write_rst_n, write_in_reset, write_request, write_answer}),
    .sync_out ({write_rst_seen_n, write_in_reset_seen, write_request_seen, write_answer_seen})
  );

  // Reset sequence, read end
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_state    <= DRAIN;
      read_in_reset <= 1'b1;
      read_request  <= 1'b0;
    end else begin
      case (read_state)
        DRAIN: begin
          if (!write_answer_seen) begin
            read_state   <= REQUEST;
            read_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (write_answer_seen) begin
            read_state <= SETTLE;
            read_count <= READ_COUNT_W'(READ_SETTLE - 1);
          end
        end
        SETTLE: begin
          if (read_count == '0) begin
            read_state    <= RUN;
            read_in_reset <= 1'b0;
            read_request  <= 1'b0;
          end else begin
            read_count <= read_count - 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold and clear
  always_ff @(posedge read_clk) begin
    write_rst_late_n <= write_rst_seen_n;
  end

  assign write_stopped = !write_rst_seen_n || !write_rst_late_n || write_in_reset_seen;
  assign read_held        = !read_rst_n || read_in_reset || write_stopped;
  assign read_far_stopped = write_stopped;
  assign read_clear    = write_stopped || (read_state == REQUEST && write_answer_seen);

  // Answer to the write side's request
  always_ff @(posedge read_clk) begin
    read_cleared <= read_clear;
    read_answer  <= write_request_seen && read_cleared;
  end

  // Pointers
  assign read_valid    = !read_held && (read_gray != write_gray_seen);
  assign read_go       = read_enable && read_valid;
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_go) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Read data, qualified by the synchronized write pointer
  assign read_data = memory[read_ptr[ADDR_W-1:0]];

endmodule
