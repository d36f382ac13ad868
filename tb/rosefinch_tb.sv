// Rosefinch testbench
module rosefinch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_LENGTH = 1024;

  `include "rosefinch_tb_common.svh"

  // Device under test
  rosefinch dut (.*);

  // The self-check names its place in LB and three reference memories, and inverts nothing past the last word
  // nor in a memory that does not exist
  task automatic test_memory_checks();
    self_check(0, 511, 63, 0);
    self_check(1, 0, 0, 1);
    self_check(2, $urandom_range(255, 0), $urandom_range(31, 0), 0);
    self_check(3, $urandom_range(255, 0), $urandom_range(31, 0), 1);
    note("no place to invert past the last word of REF3, nor in memory 7");
    start_test(check_control(4, 300, 5), 0);
    end_test(32'h6);
    start_test(check_control(7, 5, 1), 1);
    end_test(32'h6);
    check_map();
  endtask

  // Tests by name
  task automatic run_test(input int pass);
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "spans": test_spans();
      "limits": test_limits();
      "passthrough": test_passthrough();
      "resets": test_resets();
      "transfers": test_transfers();
      "bridge_write": test_bridge_write();
      "dropped_starts": test_dropped_starts();
      "memory_test": test_memory();
      "memory_checks": test_memory_checks();
      "memory_resets": test_memory_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
