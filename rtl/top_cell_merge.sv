// ============================================================================
// top_cell_merge.sv : merge of two selected cell-bus halves
// ============================================================================

module top_cell_merge
  import cqf_pkg::*;
(
  input  logic [1:0][CELL_BITS-1:0] data,
  output logic [CELL_BITS-1:0]      merged
);

  assign merged = data[0] | data[1];

endmodule
