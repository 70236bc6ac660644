// ============================================================================
// cqf_async_fifo.sv : asynchronous word FIFO with reset handshake
// ============================================================================

module cqf_async_fifo #(
  parameter int WIDTH  = 72,
  parameter int DEPTH  = 8,
  parameter int ADDR_W = $clog2(DEPTH)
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
  output logic             read_held
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR_W:0]  write_ptr;
  logic [ADDR_W:0]  write_gray;
  logic [ADDR_W:0]  write_ptr_next;
  logic [ADDR_W:0]  write_gray_next;
  logic [ADDR_W:0]  write_gray_after;
  logic [ADDR_W:0]  read_gray_seen;
  logic [ADDR_W:0]  read_gray_full;
  logic             request_seen;
  logic             ack_seen;
  logic             write_hold_now;
  logic             write_in_reset;
  logic             write_go;
  logic [WIDTH-1:0] memory [DEPTH];

  logic             read_request;
  logic             read_ack;
  logic [ADDR_W:0]  read_gray;

  cqf_sync #(.WIDTH(ADDR_W + 1)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  cqf_sync #(.WIDTH(2)) u_handshake_sync (
    .clk      (write_clk),
    .async_in ({read_request, read_ack}),
    .sync_out ({request_seen, ack_seen})
  );

  // Reset handshake, write end
  // The write side stays in reset after its own reset or the read side's
  // request ends, until the read side acknowledges with a cleared pointer.
  assign write_hold_now = !write_rst_n || request_seen;
  assign write_held     = write_hold_now || write_in_reset;

  always_ff @(posedge write_clk) begin
    write_in_reset <= write_hold_now || (write_in_reset && !ack_seen);
  end

  // Full flags
  assign read_gray_full    = {~read_gray_seen[ADDR_W:ADDR_W-1], read_gray_seen[ADDR_W-2:0]};
  assign write_full        = write_held || (write_gray == read_gray_full);
  assign write_almost_full = write_full || (write_gray_after == read_gray_full);

  // Pointers
  assign write_go         = write_enable && !write_full;
  assign write_ptr_next   = write_ptr + 1'b1;
  assign write_gray_next  = write_ptr_next ^ (write_ptr_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_held) begin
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

  logic [ADDR_W:0] read_ptr;
  logic [ADDR_W:0] read_ptr_next;
  logic [ADDR_W:0] write_gray_seen;
  logic            in_reset_seen;
  logic            read_go;

  cqf_sync #(.WIDTH(ADDR_W + 1)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  cqf_sync #(.WIDTH(1)) u_in_reset_sync (
    .clk      (read_clk),
    .async_in (write_in_reset),
    .sync_out (in_reset_seen)
  );

  // Reset handshake, read end
  // The request is raised by the read side's own reset and held until the
  // write side reports that it is in reset, so a stopped write clock keeps
  // the read side held and no stale word is read.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
    end else if (in_reset_seen) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    read_ack <= in_reset_seen;
  end

  assign read_held = !read_rst_n || read_request || in_reset_seen;

  // Pointers
  assign read_valid    = !read_held && (read_gray != write_gray_seen);
  assign read_go       = read_enable && read_valid;
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_held) begin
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
