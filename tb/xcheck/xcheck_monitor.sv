// ============================================================================
// xcheck_monitor.sv : unknown-value monitor for one output
// ============================================================================

`timescale 1ns / 1fs

// With an INDEX the label is NAME, the index and SUFFIX (mac3_tx_valid)
module xcheck_monitor #(
  parameter       NAME   = "signal",
  parameter int   INDEX  = -1,
  parameter       SUFFIX = "",
  parameter int   WIDTH  = 1
) (
  input  logic             sample_clk,
  input  logic             enable,
  input  logic             qualified,
  input  logic             qualifier,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic             missed
);

  int  unknown_samples = 0;
  int  idle_unknown    = 0;
  int  checked         = 0;
  real first_unknown   = -1.0;
  real last_unknown    = -1.0;

  assign missed = unknown_samples != 0;

  // Sampled at every falling edge of the fastest clock, so every cycle of
  // the slower clocks is seen. A qualified output counts only while its valid
  // is high.
  always @(negedge sample_clk) begin
    if (enable) begin
      if (!qualified || qualifier === 1'b1) begin
        checked++;
        if (^value === 1'bx) begin
          unknown_samples++;
          if (first_unknown < 0.0) first_unknown = $realtime;
          last_unknown = $realtime;
        end
      end else if (^value === 1'bx) begin
        idle_unknown++;
      end
    end
  end

  always @(posedge report) begin
    string label;
    label = INDEX < 0 ? $sformatf("%0s", NAME) : $sformatf("%0s%0d%0s", NAME, INDEX, SUFFIX);
    if (unknown_samples != 0) begin
      $display("XCHECK unknown %-28s %6d of %6d samples, first at %0.3f ns, last at %0.3f ns",
               label, unknown_samples, checked, first_unknown, last_unknown);
    end else begin
      $display("XCHECK known   %-28s %6d samples", label, checked);
    end
    if (qualified && idle_unknown != 0) begin
      $display("XCHECK note    %-28s unknown in %0d samples with its valid low", label, idle_unknown);
    end
  end

endmodule
