// ============================================================================
// scan_flush_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  // DUT, its ports, DOMAINS, WIDTH, RANDOM_CYCLES, cycles() and
  // clock_level(), written per netlist
  `include "scan_flush_dut.svh"

  // Shift, one clock domain at a time
  // Each line of the log holds the domain, the cycle, the bits about to be
  // shifted in and scan_out after that many rising edges. Every other input
  // stays X, so a chain that depends on functional state shows X. Only the
  // random bits of the first cycles reach scan_out before a domain's run
  // ends, and the zeros behind them keep the chain quiet, which makes the
  // run several times faster.
  initial begin
    string path;
    int    log;

    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "scan_flush_tb: no +log=FILE");
    end
    log = $fopen(path, "w");

    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int cycle = 0; cycle <= cycles(domain); cycle++) begin
        #1;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          scan_in[bit_index] = cycle < RANDOM_CYCLES ? 1'($urandom % 2) : 1'b0;
        end
        $fdisplay(log, "%0d %0d %b %b", domain, cycle, scan_in, scan_out);
        #4 clock_level(domain, 1'b1);
        #5 clock_level(domain, 1'b0);
      end
    end

    $fclose(log);
    $finish;
  end

endmodule
