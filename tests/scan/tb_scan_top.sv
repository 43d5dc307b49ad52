// Top scan shift testbench
`timescale 1ns/1ps

module tb_scan_top;

  `include "chains.svh"

  logic shift_clock = 0;
  logic scan_en = 0;
  logic [40:0] scan_in = 0;
  logic [40:0] scan_out;

  // Both clock ports take the shift clock. Functional inputs stay unconnected, so that the
  // shift can not depend on them.
  wdb_top dut (
    .core_clk   (shift_clock),
    .core_rst_n (1'b0),
    .reg_clk    (shift_clock),
    .reg_rst_n  (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "shift_check.svh"

endmodule
