// ============================================================================
// top_linkram.sv : link RAMs, write queues and walk bypass
// ============================================================================

module top_linkram
  import cqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Walk read, address in D0 and entry in D1
  input  logic                              read_valid,
  input  logic [CELL_ADDR_W-1:0]            read_addr,
  output link_entry_t                       read_entry,

  // Chain writes
  input  logic                              push0_valid,
  input  logic [CELL_ADDR_W-1:0]            push0_addr,
  input  link_entry_t                       push0_entry,

  // Append and splice writes
  input  logic                              push1_valid,
  input  logic [CELL_ADDR_W-1:0]            push1_addr,
  input  link_entry_t                       push1_entry,

  // Splice registers, compared like queued writes
  input  logic [PORTS-1:0]                  splice_valid,
  input  logic [PORTS-1:0][CELL_ADDR_W-1:0] splice_addr,
  input  link_entry_t [PORTS-1:0]           splice_entry,

  // Queue occupancy
  output logic [BANKS-1:0][2:0]             queue_count
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = $bits(link_entry_t);

  // ---------------------------------------------------------------------------
  // D1 address
  // ---------------------------------------------------------------------------

  logic [CELL_ADDR_W-1:0] read_addr_q;

  // Kept apart from the bank copies of the index, into which synthesis
  // would otherwise merge its low byte
  (* keep *)
  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [63:0]              bank_read_data [BANKS];
  logic [BANKS-1:0]         bank_hit;
  link_entry_t [BANKS-1:0]  bank_hit_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [DEPTH-1:0][7:0]  slot_index;
    link_entry_t [DEPTH-1:0] slot_entry;
    logic [2:0]             count;
    logic                   pop;
    logic                   push0;
    logic                   push1;
    logic [2:0]             base;

    logic [63:0]            read_word;

    logic                   written_valid;
    logic [7:0]             written_index;
    link_entry_t            written_entry;

    // Each bank compares its queue against its own copy of the D1 index
    logic [7:0]             read_index;

    (* keep *)
    always_ff @(posedge clk) begin
      read_index <= read_addr[7:0];
    end

    assign pop   = (count != 3'd0);
    assign push0 = push0_valid && (push0_addr[10:8] == bank);
    assign push1 = push1_valid && (push1_addr[10:8] == bank);
    assign base  = count - {2'b00, pop};

    assign bank_read_data[bank] = read_word;
    assign queue_count[bank]    = count;

    // Queue, oldest in slot 0
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
      end else begin
        count <= base + {2'b00, push0} + {2'b00, push1};
      end
    end

    // The two free slots after the pop take both writes in every cycle, so
    // the late push valids only pick the data of the first. Slots at and
    // above the count are never read.
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (base == 3'(slot)) begin
          slot_index[slot] <= push0 ? push0_addr[7:0] : push1_addr[7:0];
          slot_entry[slot] <= push0 ? push0_entry : push1_entry;
        end else if (base + 3'd1 == 3'(slot)) begin
          slot_index[slot] <= push1_addr[7:0];
          slot_entry[slot] <= push1_entry;
        end else if (pop && slot < DEPTH - 1) begin
          slot_index[slot] <= slot_index[slot+1];
          slot_entry[slot] <= slot_entry[slot+1];
        end
      end
    end

    // Last written entry. The walk may read it at the edge of its write.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_valid <= 1'b0;
      end else begin
        written_valid <= pop;
      end
      written_index <= slot_index[0];
      written_entry <= slot_entry[0];
    end

    // Bypass, newest match first
    logic        hit;
    link_entry_t hit_entry;

    always_comb begin
      hit       = written_valid && (written_index == read_index);
      hit_entry = written_entry;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot < count && slot_index[slot] == read_index) begin
          hit       = 1'b1;
          hit_entry = slot_entry[slot];
        end
      end
    end

    assign bank_hit[bank]       = hit;
    assign bank_hit_entry[bank] = hit_entry;

    // Macro
    cqf_rf_128x64 u_rf (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_valid && (read_addr[10:8] == bank)),
      .read_address  (read_addr[7:1]),
      .read_data     (read_word),
      .write_enable  (pop),
      .write_address (slot_index[0][7:1]),
      .write_data    ({2{{(32-ENTRY_W){1'b0}}, slot_entry[0]}}),
      .write_mask    (slot_index[0][0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}})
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

    overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      ({1'b0, count} + {3'd0, push0} + {3'd0, push1} - {3'd0, pop}) <= 4'(DEPTH));
`endif

  end

  // ---------------------------------------------------------------------------
  // D1 entry
  // ---------------------------------------------------------------------------

  logic [2:0]  read_bank;
  link_entry_t ram_entry;
  logic        splice_hit;
  link_entry_t splice_hit_entry;

  // Spare bits of each half word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_bank = read_addr_q[10:8];

  // Splice registers, precomputed while the macro reads
  always_comb begin
    splice_hit       = 1'b0;
    splice_hit_entry = splice_entry[0];
    for (int port = 0; port < PORTS; port++) begin
      if (splice_valid[port] && splice_addr[port] == read_addr_q) begin
        splice_hit       = 1'b1;
        splice_hit_entry = splice_entry[port];
      end
    end
  end

  assign word      = bank_read_data[read_bank];
  assign ram_entry = read_addr_q[0] ? word[32 +: ENTRY_W] : word[0 +: ENTRY_W];

  always_comb begin
    if (splice_hit) begin
      read_entry = splice_hit_entry;
    end else if (bank_hit[read_bank]) begin
      read_entry = bank_hit_entry[read_bank];
    end else begin
      read_entry = ram_entry;
    end
  end

endmodule
