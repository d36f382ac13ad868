// Rosefinch row testbench
module rosefinch_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_LENGTH = 1024;

  `define ROSEFINCH_ROW_BENCH
  `include "rosefinch_tb_common.svh"

  // Row under test
  rosefinch_row dut (.*);

endmodule
