// ============================================================================
// top_cell_select.sv : two-way select of cell-bus data
// ============================================================================

module top_cell_select
  import cqf_pkg::*;
(
  input  logic [1:0][CELL_BITS-1:0] data,
  input  logic [1:0]                select,
  output logic [CELL_BITS-1:0]      selected
);

  assign selected = (data[0] & {CELL_BITS{select[0]}}) | (data[1] & {CELL_BITS{select[1]}});

endmodule
