// Rosefinch 2,048-pixel row testbench
module rosefinch_2k_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_LENGTH = 2048;

  `define ROSEFINCH_ROW_BENCH
  `include "rosefinch_tb_common.svh"

  // Row under test
  rosefinch_2k_row dut (.*);

endmodule
