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

  // Allocation in E2, away from the bank read issued in D0
  input  logic                   read_next_valid,
  input  logic [2:0]             read_next_bank,
  output logic                   alloc_valid,
  output logic [CELL_ADDR_W-1:0] alloc_addr,
  output logic [BANKS-1:0]       alloc_bank,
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

  // The pair of banks to allocate from, with their prefetched indices, is
  // prepared a cycle ahead for each outcome of the allocation: none taken,
  // the first taken or the second taken. The late alloc_take reaches only a
  // register, which picks the pair in the next cycle.
  typedef struct packed {
    logic                   first_found;
    logic                   second_found;
    logic [BANKS-1:0]       first_select;
    logic [BANKS-1:0]       second_select;
    logic [CELL_ADDR_W-1:0] first_addr;
    logic [CELL_ADDR_W-1:0] second_addr;
  } pair_t;

  // Lowest set bit
  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] vector);
    return vector & (~vector + BANKS'(1));
  endfunction

  function automatic logic [2:0] encode(input logic [BANKS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (one_hot[bank]) begin
        index = index | 3'(bank);
      end
    end
    return index;
  endfunction

  // First able bank at or after start, then the next one
  function automatic pair_t pick_pair(input logic [BANKS-1:0] able, input logic [2:0] start,
                                      input logic [BANKS-1:0][7:0] index);
    logic [BANKS-1:0] ahead;
    logic [BANKS-1:0] first;
    logic [BANKS-1:0] rest;
    logic [BANKS-1:0] rest_ahead;
    logic [BANKS-1:0] second;
    logic [2:0]       first_bank;
    logic [2:0]       second_bank;
    pair_t            result;

    ahead      = able & ({BANKS{1'b1}} << start);
    first      = lowest((ahead != '0) ? ahead : able);
    rest       = able & ~first;
    rest_ahead = rest & ({BANKS{1'b1}} << start);
    second     = lowest((rest_ahead != '0) ? rest_ahead : rest);

    first_bank  = (first != '0) ? encode(first) : start;
    second_bank = (second != '0) ? encode(second) : start;

    result.first_found   = (first != '0);
    result.second_found  = (second != '0);
    result.first_select  = first;
    result.second_select = second;
    result.first_addr    = {first_bank, index[first_bank]};
    result.second_addr   = {second_bank, index[second_bank]};
    return result;
  endfunction

  logic [BANKS-1:0] allocatable;
  logic [3:0]       allocatable_count;
  logic [2:0]       round_robin;
  logic [BANKS-1:0] first_select;
  logic [BANKS-1:0] second_select;
  logic [BANKS-1:0] read_here;
  logic             use_second;
  logic [2:0]       chosen_bank;

  always_comb begin
    allocatable_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      allocatable_count = allocatable_count + {3'b000, allocatable[bank]};
    end
  end

  // Own copy of the D1 read bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_here <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_here[bank] <= read_next_valid && read_next_bank == 3'(bank);
      end
    end
  end

  // Choice against the read bank, for each registered pair
  typedef struct packed {
    logic                   second;
    logic                   found;
    logic [BANKS-1:0]       bank;
    logic [CELL_ADDR_W-1:0] addr;
  } choice_t;

  function automatic choice_t choose(input pair_t candidates, input logic [BANKS-1:0] read);
    choice_t result;
    result.second = (read & candidates.first_select) != '0;
    result.found  = result.second ? candidates.second_found : candidates.first_found;
    result.bank   = result.second ? candidates.second_select : candidates.first_select;
    result.addr   = result.second ? candidates.second_addr : candidates.first_addr;
    return result;
  endfunction

  choice_t choice;

  assign use_second  = choice.second;
  assign alloc_valid = choice.found;
  assign alloc_addr  = choice.addr;
  assign alloc_bank  = choice.bank;
  assign chosen_bank = choice.addr[10:8];
  assign alloc_scarce = (allocatable_count <= 4'd3) && (free_cells != 12'd0);

  // The late outcome is only registered here, and the free lists, the
  // round robin and the free count apply it in the next cycle
  logic       clear;
  logic       taken;
  logic       taken_choice;
  logic       taken_second;
  logic [2:0] taken_bank;
  logic [2:0] round_robin_base;

  assign clear = !rst_n || init_active;

  always_ff @(posedge clk) begin
    if (clear) begin
      taken <= 1'b0;
    end else begin
      taken <= alloc_take;
    end
    taken_second <= use_second;
    taken_bank   <= chosen_bank;
  end

  // Copy for the next choice alone
  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      taken_choice <= 1'b0;
    end else begin
      taken_choice <= alloc_take;
    end
  end

  assign round_robin = taken ? taken_bank + 3'd1 : round_robin_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_base <= 3'd0;
    end else begin
      round_robin_base <= round_robin;
    end
  end

  // Pairs of the next cycle, with no pop and with a pop from either
  // candidate. Each bank lays its own popped state over its kept state for
  // the candidate that it holds, so the pair logic reads each bank once
  // per outcome, across the spine, and no pop from another bank is
  // looked at. A clear of the free lists is not looked at, because the
  // reset lasts at least two cycles and the initialization 32, and in
  // their later cycles the state is clear.
  logic [BANKS-1:0]      able_kept;
  logic [BANKS-1:0]      able_first;
  logic [BANKS-1:0]      able_second;
  logic [BANKS-1:0][7:0] index_kept;
  logic [BANKS-1:0][7:0] index_first;
  logic [BANKS-1:0][7:0] index_second;
  pair_t                 pair_none;
  pair_t                 pair_first;
  pair_t                 pair_second;

  assign pair_none   = pick_pair(able_kept, round_robin, index_kept);
  assign pair_first  = pick_pair(able_first, encode(first_select) + 3'd1, index_first);
  assign pair_second = pick_pair(able_second, encode(second_select) + 3'd1, index_second);

  pair_t pair_none_q;
  pair_t pair_first_q;
  pair_t pair_second_q;

  always_ff @(posedge clk) begin
    pair_none_q   <= pair_none;
    pair_first_q  <= pair_first;
    pair_second_q <= pair_second;
  end

  assign first_select  = !taken ? pair_none_q.first_select
                       : taken_second ? pair_second_q.first_select : pair_first_q.first_select;
  assign second_select = !taken ? pair_none_q.second_select
                       : taken_second ? pair_second_q.second_select : pair_first_q.second_select;
  assign choice = !taken_choice ? choose(pair_none_q, read_here)
                : taken_second ? choose(pair_second_q, read_here) : choose(pair_first_q, read_here);

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------

  logic [11:0] free_base;

  assign free_cells = free_base - {11'd0, taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_base <= 12'(CELLS);
    end else begin
      free_base <= free_cells + {11'd0, free_valid};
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
    logic        popped;
    logic [63:0] read_data;

    logic        issue_push;
    logic [2:0]  issue_push_byte;
    logic [7:0]  issue_push_index;

    assign push   = free_valid && (free_addr[10:8] == bank);
    always_ff @(posedge clk) begin
      if (clear) begin
        popped <= 1'b0;
      end else begin
        popped <= alloc_take && chosen_bank == bank;
      end
    end

    assign allocatable[bank] = pop_word_valid && (count != 9'd0);
    assign load_issue        = !init_active && !pop_word_valid && !load_capture;

    // Pointers, count and pop word valid, each held as before the pop of the
    // previous cycle, which is applied here
    logic [8:0] count_base;
    logic [7:0] pop_base;
    logic       valid_base;
    logic       captured;
    logic [8:0] count_kept;

    assign count          = count_base - {8'd0, popped};
    assign pop_ptr        = pop_base + {7'd0, popped};
    assign pop_word_valid = valid_base && !(popped && !captured && pop_base[2:0] == 3'd7);

    assign count_kept   = push ? count + 9'd1 : count;

    always_ff @(posedge clk) begin
      if (clear) begin
        count_base <= 9'(BANK_CELLS);
        push_ptr   <= 8'd0;
        pop_base   <= 8'd0;
      end else begin
        count_base <= count_kept;
        pop_base   <= pop_ptr;
        if (push) begin
          push_ptr <= push_ptr + 8'd1;
        end
      end
    end

    // Prefetched pop word. A load captures the read data with the pushes made
    // at its issue and capture edges laid over it, because the macro returns
    // unknown bits for a write at the edge of the read. Later pushes to the
    // word are written through.
    always_ff @(posedge clk) begin
      if (clear) begin
        valid_base   <= 1'b0;
        load_capture <= 1'b0;
        captured     <= 1'b0;
      end else begin
        valid_base   <= load_capture || pop_word_valid;
        load_capture <= load_issue;
        captured     <= load_capture;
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
    logic [63:0] pop_word_next;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        pop_word_next[8*lane +: 8] = pop_word[8*lane +: 8];
        if (load_capture) begin
          if (push && push_ptr[7:3] == pop_ptr[7:3] && push_ptr[2:0] == 3'(lane)) begin
            pop_word_next[8*lane +: 8] = free_addr[7:0];
          end else if (issue_push && issue_push_byte == 3'(lane)) begin
            pop_word_next[8*lane +: 8] = issue_push_index;
          end else begin
            pop_word_next[8*lane +: 8] = read_data[8*lane +: 8];
          end
        end else if (pop_word_valid && push && push_ptr[7:3] == pop_ptr[7:3]
                     && push_ptr[2:0] == 3'(lane)) begin
          pop_word_next[8*lane +: 8] = free_addr[7:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      pop_word <= pop_word_next;
    end

    // Candidate of the next cycle, with and without a pop in this one
    logic [2:0] lane_kept;
    logic [2:0] lane_popped;

    assign lane_kept   = pop_ptr[2:0];
    assign lane_popped = pop_ptr[2:0] + 3'd1;

    // The count tests are taken from the held count, so no subtraction lies
    // ahead of the pair choice
    logic base_zero;
    logic base_one;
    logic base_two;
    logic filled_kept;
    logic filled_popped;

    assign base_zero     = (count_base == 9'd0);
    assign base_one      = (count_base == 9'd1);
    assign base_two      = (count_base == 9'd2);
    assign filled_kept   = push || (popped ? !base_one : !base_zero);
    assign filled_popped = push ? (popped ? !base_one : !base_zero) : (popped ? !base_two : !base_one);

    logic       able_popped;
    logic [7:0] index_popped;

    assign able_kept[bank]  = (load_capture || pop_word_valid) && filled_kept;
    assign able_popped      = (load_capture || (pop_word_valid && pop_ptr[2:0] != 3'd7))
                              && filled_popped;
    assign index_kept[bank] = pop_word_next[8*lane_kept +: 8];
    assign index_popped     = pop_word_next[8*lane_popped +: 8];

    // Own state for the pairs after a pop from either candidate
    assign able_first[bank]   = first_select[bank] ? able_popped : able_kept[bank];
    assign able_second[bank]  = second_select[bank] ? able_popped : able_kept[bank];
    assign index_first[bank]  = first_select[bank] ? index_popped : index_kept[bank];
    assign index_second[bank] = second_select[bank] ? index_popped : index_kept[bank];

    // Macro
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Each list keeps its own copy of the initialization state, so the
    // select of its 64 data bits stays next to its macro
    logic       filling;
    logic [4:0] fill_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling   <= 1'b1;
        fill_word <= 5'd0;
      end else if (init_active) begin
        fill_word <= init_word + 5'd1;
        if (init_word == 5'd31) begin
          filling <= 1'b0;
        end
      end
    end

    always_comb begin
      if (filling) begin
        write_address = {1'b0, fill_word};
        for (int lane = 0; lane < 8; lane++) begin
          write_data[8*lane +: 8] = {fill_word, 3'(lane)};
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
      .write_enable  (filling || push),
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
