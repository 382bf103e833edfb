// Scan shift bench: drives a pattern into every scan_in and records every scan_out
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 12;
  parameter int CYCLES = 600;

  logic              shift_clock;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  scan_shift_dut dut (
    .shift_clock(shift_clock),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Each scan_in bit is set while the clock is low, and scan_out is recorded
  // after the falling edge, so line t holds what the t-th rising edge shifted out.
  initial begin
    string pattern_file;
    string out_file;
    int    out;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)) begin
      $display("scan_shift_tb needs +pattern=FILE and +out=FILE");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    out = $fopen(out_file, "w");

    shift_clock = 1'b0;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    scan_in     = '0;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = pattern[t];
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
      $fdisplay(out, "%b", scan_out);
    end
    $fclose(out);
    $finish;
  end

endmodule
