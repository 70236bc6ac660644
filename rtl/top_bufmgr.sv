// ============================================================================
// top_bufmgr.sv : per-bank free lists and cell allocation
// ============================================================================

module top_bufmgr
  import cqf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   init_done,

  // Allocation in E2, away from the bank read in the same cycle
  input  logic                   read_valid,
  input  logic [2:0]             read_bank,
  output logic                   alloc_valid,
  output logic [CELL_ADDR_W-1:0] alloc_addr,
  input  logic                   alloc_take,
  output logic                   alloc_scarce,

  // Frees
  input  logic                   free_valid,
  input  logic [CELL_ADDR_W-1:0] free_addr,

  output logic [11:0]            free_cells
);

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------

  logic       init_active;
  logic [4:0] init_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word   <= 5'd0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_word <= init_word + 5'd1;
      if (init_word == 5'd31) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate pair
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]      allocatable;
  logic [BANKS-1:0][7:0] candidate;
  logic [2:0]            round_robin;
  logic                  first_found;
  logic                  second_found;
  logic [2:0]            first_bank;
  logic [2:0]            second_bank;
  logic [3:0]            allocatable_count;
  logic                  use_second;
  logic [2:0]            chosen_bank;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_bank   = round_robin;
    second_bank  = round_robin;
    for (int step = 0; step < BANKS; step++) begin
      if (allocatable[3'(round_robin + step)]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_bank  = 3'(round_robin + step);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_bank  = 3'(round_robin + step);
        end
      end
    end
  end

  always_comb begin
    allocatable_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      allocatable_count = allocatable_count + {3'b000, allocatable[bank]};
    end
  end

  // The read bank is a D1 register, so it only picks between two candidates
  assign use_second  = read_valid && (read_bank == first_bank);
  assign chosen_bank = use_second ? second_bank : first_bank;
  assign alloc_valid = use_second ? second_found : first_found;
  assign alloc_addr  = {chosen_bank, candidate[chosen_bank]};
  assign alloc_scarce = (allocatable_count <= 4'd3) && (free_cells != 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 3'd0;
    end else if (alloc_take) begin
      round_robin <= chosen_bank + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------

  // Both sums come from registers, so the late alloc_take only selects
  logic [11:0] free_kept;
  logic [11:0] free_taken;

  assign free_kept  = free_valid ? free_cells + 12'd1 : free_cells;
  assign free_taken = free_valid ? free_cells : free_cells - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 12'(CELLS);
    end else if (alloc_take) begin
      free_cells <= free_taken;
    end else begin
      free_cells <= free_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Free lists
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [8:0]  count;
    logic [7:0]  push_ptr;
    logic [7:0]  pop_ptr;
    logic [63:0] pop_word;
    logic        pop_word_valid;
    logic        load_issue;
    logic        load_capture;
    logic        push;
    logic        pop;
    logic [63:0] read_data;

    logic        issue_push;
    logic [2:0]  issue_push_byte;
    logic [7:0]  issue_push_index;

    assign push = free_valid && (free_addr[10:8] == bank);
    assign pop  = alloc_take && (chosen_bank == bank);

    assign allocatable[bank] = pop_word_valid && (count != 9'd0);
    assign candidate[bank]   = pop_word[8*pop_ptr[2:0] +: 8];
    assign load_issue        = !init_active && !pop_word_valid && !load_capture;

    // Pointers and count
    logic [8:0] count_kept;
    logic [8:0] count_popped;

    assign count_kept   = push ? count + 9'd1 : count;
    assign count_popped = push ? count : count - 9'd1;

    always_ff @(posedge clk) begin
      if (!rst_n || init_active) begin
        count    <= 9'(BANK_CELLS);
        push_ptr <= 8'd0;
        pop_ptr  <= 8'd0;
      end else begin
        count <= pop ? count_popped : count_kept;
        if (push) begin
          push_ptr <= push_ptr + 8'd1;
        end
        if (pop) begin
          pop_ptr <= pop_ptr + 8'd1;
        end
      end
    end

    // Prefetched pop word. A load captures the read data with the pushes made
    // at its issue and capture edges laid over it, because the macro returns
    // unknown bits for a write at the edge of the read. Later pushes to the
    // word are written through.
    always_ff @(posedge clk) begin
      if (!rst_n || init_active) begin
        pop_word_valid <= 1'b0;
        load_capture   <= 1'b0;
      end else begin
        load_capture <= load_issue;
        if (load_capture) begin
          pop_word_valid <= 1'b1;
        end else if (pop && pop_ptr[2:0] == 3'd7) begin
          pop_word_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      issue_push       <= load_issue && push && (push_ptr[7:3] == pop_ptr[7:3]);
      issue_push_byte  <= push_ptr[2:0];
      issue_push_index <= free_addr[7:0];
    end

    // Every lane decodes its own write-through. Yosys reads a write to
    // pop_word[8*push_ptr[2:0] +: 8] as a select from a negative offset, and
    // a Verilator run of the Yosys output puts that byte in lane 0.
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (load_capture) begin
          if (push && push_ptr[7:3] == pop_ptr[7:3] && push_ptr[2:0] == 3'(lane)) begin
            pop_word[8*lane +: 8] <= free_addr[7:0];
          end else if (issue_push && issue_push_byte == 3'(lane)) begin
            pop_word[8*lane +: 8] <= issue_push_index;
          end else begin
            pop_word[8*lane +: 8] <= read_data[8*lane +: 8];
          end
        end else if (pop_word_valid && push && push_ptr[7:3] == pop_ptr[7:3]
                     && push_ptr[2:0] == 3'(lane)) begin
          pop_word[8*lane +: 8] <= free_addr[7:0];
        end
      end
    end

    // Macro
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      if (init_active) begin
        write_address = {1'b0, init_word};
        for (int lane = 0; lane < 8; lane++) begin
          write_data[8*lane +: 8] = {init_word, 3'(lane)};
        end
        write_mask = '1;
      end else begin
        write_address = {1'b0, push_ptr[7:3]};
        write_data    = {8{free_addr[7:0]}};
        write_mask    = 64'hFF << (8 * push_ptr[2:0]);
      end
    end

    cqf_rf_64x64 u_rf (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (load_issue),
      .read_address  ({1'b0, pop_ptr[7:3]}),
      .read_data     (read_data),
      .write_enable  (init_active || push),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

`ifndef SYNTHESIS
    // Registers start in any state, so the check waits until rst_n has
    // been low once. Synthesis never sees the flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(push && count == 9'(BANK_CELLS)));
`endif

  end

endmodule
