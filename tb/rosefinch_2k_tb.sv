// Rosefinch 2,048-pixel testbench
module rosefinch_2k_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_LENGTH = 2048;

  `include "rosefinch_tb_common.svh"

  // Device under test
  rosefinch_2k dut (.*);

  // Frame of many rows that narrows after its first rows, with a band height that covers it. The offsets stay
  // below the narrow width, so that every band scores candidates in every row.
  task automatic tall_frame(input int rows, input int wide_rows, input int narrow_width);
    int rows_per_band;
    rows_per_band = (rows + 15) / 16;
    note($sformatf("a frame of %s rows, %0d of %s pixels and the rest of %0d, %0d rows a band", thousands(rows),
                   wide_rows, thousands(ROW_LENGTH), narrow_width, rows_per_band));
    select(3, 1);
    write_register(ADDRESS_BAND_ROWS, rows_per_band);

    // Give each band an offset and a period of its own, within off[7] <= 6
    for (int b = 0; b < 16; b++) begin
      set_band(b, 64 * (b % 4) + $urandom_range(63, 0), 48 * (b / 4) + $urandom_range(47, 0));
    end
    row_width_from[wide_rows] = narrow_width;
    queue_frame(3, ROW_LENGTH, rows, 8, 0, 1);
    row_width_from.delete();
    wait_streams();
    if (model.take_row != rows - 1) fail($sformatf("the model ended the frame at row %0d", model.take_row));
    drain();
    check_register(ADDRESS_STATUS);
  endtask

  // Print what the results of the watched columns matched, and fail if none matched strongly
  task automatic report_watched(input string where);
    string orders;
    orders = "";
    foreach (watched_orders[k]) orders = $sformatf("%s %0d", orders, watched_orders[k]);
    $display("  %0d results in columns %0d to %0d, matched by order%s, %0d with confidence 128 or more",
             watched_results, watch_first, watch_last, orders, watched_strong);
    if (watched_strong == 0) fail($sformatf("no strong match %s", where));
  endtask

  // Columns 1,023 and 1,024, the bank boundary, in windows and in candidate columns. Orders forced on the segments
  // of camera 2 around the boundary put matches across it: offsets of 1 to 8 have reference and candidate windows
  // that straddle it, and larger offsets take references in LB0 to candidates in LB1.
  task automatic test_bank_edges();
    select(0, 2);
    write_register(ADDRESS_BAND_ROWS, 2);
    set_band(0, 0, 9254);
    set_band(1, 0, 9 * 256);
    set_band(2, 256, 256);
    set_band(3, 190 * 256, 9 * 256);
    set_band(4, 256, 256);
    watch_columns(1000, 1047);

    note("matches across the bank boundary at offsets 0 to 253, 0 to 63, 1 to 8 and 190 to 253");
    segment_order[31] = 5;
    segment_order[32] = 2;
    segment_order[33] = 7;
    queue_frame(0, 1088, 10, 8, 0, 0);

    // Rows of 1,025, 1,024 and 1,023 pixels, so that line starts and the next frame start arrive at those columns
    note("line starts at columns 1,100, 1,025, 1,024 and 1,023, and a frame start at column 1,023");
    segment_order[31] = 0;
    segment_order[32] = 7;
    segment_order[33] = 4;
    row_width_from[6] = 1025;
    row_width_from[7] = 1024;
    row_width_from[9] = 1023;
    queue_frame(0, 1100, 12, 8, 0, 0);
    row_width_from.delete();
    segment_order.delete();
    wait_streams();
    report_watched("across the bank boundary");

    note("line starts at column 1,024, then a frame start at column 1,024");
    set_band(5, 64, 384);
    queue_frame(0, 1024, 6, 8, 0, 0);
    queue_frame(0, 64, 5, 8, 0, 0);
    drain();
    watch_columns(0, -1);
    check_register(ADDRESS_STATUS);
  endtask

  // Columns 2,047 and 2,048, rows longer than 2,048 pixels, rows of 2,041 pixels (8m + 1) back to back, and line
  // and frame starts at each of these columns. Every band has an offset at the staged disparity.
  task automatic test_row_ends();
    int discarded_before;
    int frame_before;
    select(2, 1);
    write_register(ADDRESS_BAND_ROWS, 3);
    set_band(0, 16 * 256, 256);
    set_band(1, 4 * 256, 512);
    set_band(2, 18 * 256, 32 * 256);

    // The group-first column 2,040 in LB1 and column 0 of the next row in LB0 come one position apart
    note("a row of 2,057 pixels, then line starts at columns 2,048, 2,047 and 2,041 in rows of 8m + 1 pixels");
    discarded_before = model.pixels_discarded;
    stage_frame(1, '{ROW_LENGTH + 9, ROW_LENGTH, ROW_LENGTH - 1, ROW_LENGTH - 7, ROW_LENGTH - 7, ROW_LENGTH - 7,
                     ROW_LENGTH - 7});
    note("frame starts at columns 2,041, 2,047, 2,048 and 2,048 after discarded pixels");
    stage_frame(1, '{ROW_LENGTH, ROW_LENGTH - 1});
    stage_frame(1, '{ROW_LENGTH});
    stage_frame(1, '{ROW_LENGTH + 12});
    stage_frame(1, '{40, 40});
    send_staged(2);
    wait_streams();
    check_count("pixels discarded", model.pixels_discarded, discarded_before, 21);
    check_flags();

    drops_at_row_end(1200);

    note($sformatf("a dropped frame start after a row of %s pixels and after a row longer than that",
                   thousands(ROW_LENGTH)));
    frame_before = model.frame_starts_carried;
    discarded_before = model.pixels_discarded;
    stage_frame(1, '{ROW_LENGTH}, ROW_LENGTH - 2);
    stage_frame(1, '{40, 39, 39});
    stage_gap(16);
    stage_frame(1, '{ROW_LENGTH + 5}, ROW_LENGTH - 2, 7);
    stage_frame(1, '{40, 39, 39});
    send_staged(2);
    wait_streams();
    check_count("frame starts carried", model.frame_starts_carried, frame_before, 2);
    check_count("pixels discarded", model.pixels_discarded, discarded_before, 5);
    check_flags();
    drain();
    check_register(ADDRESS_STATUS);
  endtask

  // The self-check names its place at both ends of LB0 and LB1 and in three reference memories, and inverts nothing
  // past the last word of REF3
  task automatic test_memory_checks();
    self_check(0, 0, 0, 1);
    self_check(0, 511, 63, 0);
    self_check(7, 0, 0, 1);
    self_check(7, 511, 63, 0);
    self_check(1, $urandom_range(255, 0), $urandom_range(31, 0), 1);
    self_check(2, 0, 0, 0);
    self_check(3, 255, 31, 1);
    note("no place to invert past the last word of REF3");
    start_test(check_control(4, 300, 5), 0);
    end_test(32'h6);
    check_map();
  endtask

  // Register accesses and resets in scan mode, where the reset synchronizers are bypassed, then both resets to
  // leave it
  task automatic test_scan_resets();
    bit [31:0] value;
    note("scan_mode with scan_en low: the register port answers");
    @(negedge clk);
    scan_mode = 1;
    repeat (4) @(negedge cfg_clk);
    value = $urandom;
    check_register(ADDRESS_ID);
    write_register(ADDRESS_BAND_ROWS, 9);
    set_band(5, value[15:0], value[31:16]);
    select(3, 1);
    check_map();

    note("compute reset in scan mode clears the registers");
    pulse_reset(4);
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    band_rows_mirror[0] = 48;
    check_map();

    note("bridge reset in scan mode");
    set_band(9, 100, 7);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (5) @(negedge cfg_clk);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b in bridge reset", reg_ack));
    cfg_rst_n = 1;
    check_map();

    note("leave scan through both resets, then decode");
    scan_mode = 0;
    start_up();
    select(1, 3);
    set_band(0, 256, 300);
    queue_frame(1, 1100, 5, 8, 4, 2);
    drain();
  endtask

  // Tests by name. The dropped starts run once with the limits, the bridge writes with the transfers, and the
  // starts dropped at the end of a row with the row ends.
  task automatic run_test(input int pass);
    case (test_name)
      "workload": test_workload();
      "frames": begin
        test_frames();
        tall_frame(pass == 0 ? 1088 : 1536, 5, 8);
      end
      "bank_edges": test_bank_edges();
      "row_ends": test_row_ends();
      "spans": test_spans();
      "limits": begin
        test_limits();
        if (pass == 0) test_dropped_starts(0);
      end
      "passthrough": test_passthrough();
      "resets": begin
        test_resets();
        test_scan_resets();
      end
      "transfers": begin
        test_transfers();
        test_bridge_write();
      end
      "memory_test": begin
        note("a test with no self-check passes, DONE read first at the end edge");
        start_test(0, 1);
        end_test(32'h6);
        test_memory(ROW_LENGTH, 5);
      end
      "memory_checks": test_memory_checks();
      "memory_resets": test_memory_resets(13_000, 14_000, 1100);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
