// Rosefinch testbench
module rosefinch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INSTANCES = 1;
  localparam realtime CFG_CLOCK_START = 7.3;
  localparam bit UNEVEN_FRAMES = 0;

  `include "rosefinch_tb_common.svh"

  // Device under test and model
  rosefinch dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_in    (pix_in),
    .pix_out   (pix_out),
    .res_in    (res_in),
    .res_out   (res_out),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  rosefinch_model model (
    .clk    (clk),
    .rst_n  (rst_n),
    .pix_in (pix_in)
  );

  // Bench state
  string       test_name = "workload";
  int          results_checked = 0;
  int          results_skipped = 0;
  bit          allow_skips = 0;
  logic [31:0] dut_results[$];
  int          foreign_percent = 5;
  bit          block_slot = 0;
  bit [1:0]    own_slot = 0;
  int          ack_rises = 0;
  int          requests = 0;

  // Pixel and result sources
  initial begin
    logic [31:0] word;
    seed_process(1);
    forever begin
      @(negedge clk);
      for (int h = 0; h < 4; h++) pix_in[23 * h +: 23] = next_field(h);
      word = 0;
      word[31:30] = res_in[31:30] + 2'd1;
      if (block_slot && word[31:30] == own_slot) begin
        word[29:0] = 30'($urandom);
        word[29] = 1;
      end else if (int'($urandom_range(99, 0)) < foreign_percent) begin
        word[29:0] = 30'($urandom);
        word[29] = 1;
      end else if ($urandom_range(3, 0) == 0) begin
        word[28:0] = 29'($urandom);
      end
      res_in = word;
    end
  end

  // Bus monitor, three-cycle latency on both buses
  logic [91:0] pix_history[3];
  logic [31:0] res_history[3];

  always @(posedge clk) begin
    cycle++;
    if (check_buses && bus_result(pix_history[2], res_history[2])) dut_results.push_back(res_out);
    pix_history[2] <= pix_history[1];
    pix_history[1] <= pix_history[0];
    pix_history[0] <= pix_in;
    res_history[2] <= res_history[1];
    res_history[1] <= res_history[0];
    res_history[0] <= res_in;
    compare_results();
  end

  // Compare result words with the model in order
  function automatic void compare_results();
    logic [31:0] got;
    logic [31:0] want;
    int position;
    int column;
    int row;
    int skipped;
    while (dut_results.size() > 0 && model.expected.size() > 0) begin
      got = dut_results.pop_front();
      want = model.expected.pop_front();
      position = model.expected_position.pop_front();
      column = model.expected_column.pop_front();
      row = model.expected_row.pop_front();
      skipped = 0;
      while (allow_skips && got !== want && model.expected.size() > 0) begin
        skipped++;
        want = model.expected.pop_front();
        position = model.expected_position.pop_front();
        column = model.expected_column.pop_front();
        row = model.expected_row.pop_front();
      end
      results_skipped += skipped;
      if (got !== want) begin
        fail($sformatf("cycle %0d: result %0d (position %0d, row %0d, column %0d) is %h, expected %h",
                       cycle, results_checked, position, row, column, got, want));
      end
      results_checked++;
    end
  endfunction

  // Register port, one transfer at a time from a queue
  bit          call_write[$];
  bit [7:0]    call_address[$];
  bit [31:0]   call_data[$];
  bit          call_raw[$];
  int          calls_issued = 0;
  int          calls_done = 0;
  bit [31:0]   call_result;

  initial begin : register_server
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit raw;
    int waited;
    seed_process(2);
    forever begin
      wait (call_address.size() > 0);
      write = call_write.pop_front();
      address = call_address.pop_front();
      data = call_data.pop_front();
      raw = call_raw.pop_front();
      @(negedge cfg_clk);
      drive_request(0, write, address, data);
      requests++;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400) fail($sformatf("no acknowledge for address %h", address));
      call_result = reg_rdata;
      end_request(0, "", address);
      if (write && !raw) begin
        if (call_result !== 0) fail($sformatf("write of %h returned read data %h", address, call_result));
        model.write_register(address, data);
      end
      calls_done++;
    end
  end

  task automatic transfer(input bit raw, input bit write, input bit [7:0] address, input bit [31:0] data,
                          output bit [31:0] read_data);
    int ticket;
    call_write.push_back(write);
    call_address.push_back(address);
    call_data.push_back(data);
    call_raw.push_back(raw);
    calls_issued++;
    ticket = calls_issued;
    wait (calls_done >= ticket);
    read_data = call_result;
  endtask

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data);
    transfer(0, write, address, data, read_data);
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    register_access(1, address, data, ignored);
    if (address >= ADDRESS_BAND && address < ADDRESS_BAND + 16) band_mirror[0][address[3:0]] = data;
    if (address == ADDRESS_BAND_ROWS) band_rows_mirror[0] = int'(data[9:0]);
  endtask

  task automatic check_register(input bit [7:0] address);
    bit [31:0] data;
    bit [31:0] want;
    register_access(0, address, 0, data);

    // Take DROP from the block while drops are allowed; it is checked against the skipped results later
    if (allow_skips && address == ADDRESS_STATUS) model.drop = data[1];
    want = model.read_register(address);
    if (data !== want) fail($sformatf("register %h reads %h, expected %h", address, data, want));
  endtask

  task automatic check_map();
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_SELECT);
    check_register(ADDRESS_BAND_ROWS);
    check_register(ADDRESS_STATUS);
    for (int b = 0; b < 16; b++) check_register(ADDRESS_BAND + 8'(b));
  endtask

  task automatic set_band(input int index, input int offset, input int period);
    write_register(ADDRESS_BAND + 8'(index), {16'(period), 16'(offset)});
  endtask

  task automatic select(input int head, input int slot);
    write_register(ADDRESS_SELECT, {26'd0, 2'(slot), 2'd0, 2'(head)});
    own_slot = 2'(slot);
  endtask

  // Acknowledge monitor: one rise for each request, never withdrawn, low in bridge reset
  bit previous_ack = 0;
  int cfg_reset_cycles = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (cfg_reset_cycles > 3 && reg_ack !== 1'b0) fail("reg_ack not low in bridge reset");
    if (cfg_rst_n) begin
      if (reg_ack === 1'b1 && !previous_ack) begin
        ack_rises++;
        if (!reg_req) fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && previous_ack && reg_req) fail("reg_ack withdrawn under a request");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
    previous_ack = reg_ack === 1'b1;
  end

  // Read data monitor: reg_rdata may change only in the time step in which reg_ack rises
  realtime ack_rise_time = -1.0;
  realtime rdata_change_time = 0.0;
  bit      rdata_change_in_reset = 0;
  int      rdata_changes = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Judge each change 1 ns later, after every event of its time step has run
  always begin
    @(reg_rdata);
    rdata_change_time = $realtime;
    rdata_change_in_reset = cfg_rst_n !== 1'b1;
    #1;
    if (!rdata_change_in_reset) begin
      rdata_changes++;
      if (ack_rise_time != rdata_change_time) begin
        fail($sformatf("reg_rdata changed to %h at %0.3f ns, not at a rising edge of reg_ack", reg_rdata,
                       rdata_change_time));
      end
    end
  end

  // Compute reset pulse; queued results are lost
  task automatic pulse_reset(input int length);
    pulse_compute_reset(length);
    wait_cycles(8);
    compare_results();
    if (dut_results.size() > 0) fail($sformatf("%0d results the model lost at reset", dut_results.size()));
    dut_results.delete();
    model.forget_expected();
  endtask

  // Stimulus for the zero-energy rules, with candidates 0 and 1 at offsets 0 and 64 (D0 = 0, P = 64)
  // Reference pixels in columns 10 to 29 meet an inverted copy of camera 1 at candidate 0 and a flat window at
  // candidate 1. Those in columns 43 to 63 meet a flat window at candidate 0 and at candidate 1 a copy of camera 1,
  // straight from column 98 and inverted from column 114. A window is flat where its columns and the seven before
  // them hold one value, so that every residual in it is 0.
  localparam int SIGN_WIDTH = 128;

  function automatic void build_sign_frame(input int head, input int rows);
    int value1[SIGN_WIDTH];
    int value2;
    int flat;
    bit [22:0] field;
    flat = $urandom_range(900, 100);
    for (int y = 0; y < rows; y++) begin
      foreach (value1[x]) value1[x] = 452 + $urandom_range(120, 0);
      for (int x = 0; x < SIGN_WIDTH; x++) begin
        if (x < 33) value2 = 1023 - value1[x];
        else if (x < 98) value2 = flat;
        else if (x < 114) value2 = value1[x - 64];
        else value2 = 1023 - value1[x - 64];
        field = 0;
        field[9:0] = 10'(value1[x]);
        field[19:10] = 10'(value2);
        field[20] = 1;
        field[21] = x == 0;
        field[22] = x == 0 && y == 0;
        stream[head].push_back({1'b0, field});
        repeat (7) stream[head].push_back(IDLE);
      end
    end
  endfunction

  // Build frames in one process, so that the builder is elaborated once
  initial begin : frame_builder
    seed_process(3);
    forever begin
      wait (frame_request.size() >= 7);
      build_requested_frame();
    end
  end

  task automatic queue_frame(input int head, input int width, input int rows, input int gap,
                             input int blank, input int flat_stripes);
    int ticket;
    ticket = request_frame(head, 0, width, rows, gap, blank, flat_stripes);
    wait (frames_built >= ticket);
  endtask

  // Flush, then wait until every pending result has left
  task automatic drain();
    int waited;
    wait_streams();
    write_register(ADDRESS_CTRL, 1);
    check_register(ADDRESS_STATUS);
    wait_cycles(257 * 8 + 200);
    check_register(ADDRESS_STATUS);
    waited = 0;
    while ((model.expected.size() > 0 || dut_results.size() > 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() > 0) begin
      fail($sformatf("%0d expected results never came, next %h (row %0d, column %0d)", model.expected.size(),
                     model.expected[0], model.expected_row[0], model.expected_column[0]));
      model.forget_expected();
    end
    if (dut_results.size() > 0) begin
      fail($sformatf("%0d results that the model does not have, first %h", dut_results.size(), dut_results[0]));
      dut_results.delete();
    end
    $display("  %0d results checked, %0d matched, mean confidence %0d, %0d candidates scored, cycle %0d",
             results_checked, model.matched_results,
             model.confidence_sum / (model.results_made > 0 ? model.results_made : 1),
             model.scored_candidates, cycle);
  endtask

  // Power-up with both resets
  task automatic start_up();
    rst_n = 0;
    cfg_rst_n = 0;
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    band_rows_mirror[0] = 48;
    release_resets();
    check_register(ADDRESS_ID);
    check_register(ADDRESS_STATUS);
  endtask

  task automatic finish_test();
    if (model.unspecified_hits > 0) fail($sformatf("the stimulus read %0d unspecified window elements",
                                                  model.unspecified_hits));
    if (ack_rises != requests) fail($sformatf("%0d acknowledges for %0d requests", ack_rises, requests));
    $display("test %s: %0d results, %0d pixels and %0d empty positions issued (%0d of %0d positions)",
             test_name, results_checked, model.pixels_issued, model.empty_issued, model.pixels_issued +
             model.empty_issued, model.positions_issued);
    $display("test %s: %0d pixels dropped, %0d discarded, %0d reg_rdata changes, %0d errors", test_name,
             model.pixels_dropped, model.pixels_discarded, rdata_changes, errors);
    finish_bench();
  endtask

  // Sustained workload at the largest span
  task automatic test_workload();
    int first_pixels;
    int last_pixels;
    realtime first_time;
    realtime last_time;
    real rate;
    select(0, 2);
    set_band(0, 0, 9254);
    note("rows of 1,024 pixels at one pixel every 8 cycles, offsets 0 to 253");
    for (int frame = 0; frame < 2; frame++) begin
      queue_frame(0, 1024, frame == 0 ? 5 : 2, 8, 0, 4);
    end
    wait (model.pixels_issued >= 1024);
    first_time = model.last_issue_time;
    first_pixels = model.pixels_issued;
    wait (model.pixels_issued >= 6 * 1024);
    last_time = model.last_issue_time;
    last_pixels = model.pixels_issued;
    rate = real'(last_pixels - first_pixels) / ((last_time - first_time) * 1.0e-3);
    $display("FIGURE mpixels_per_s %0.3f", rate);
    drain();
    check_register(ADDRESS_STATUS);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Frames of four heads at one pixel every 9 cycles
  task automatic test_frames();
    int previous;
    write_register(ADDRESS_BAND_ROWS, 2);
    set_band(0, 256, 768);
    set_band(1, 0, 640);
    set_band(2, 576, 192);
    set_band(3, 128, 1024);
    set_band(4, 64, 0);
    select(1, 1);
    check_register(ADDRESS_SELECT);
    check_register(ADDRESS_STATUS);

    // Head 1 runs, head 2 and the others start frames of their own
    note("head 1 runs, head 2 and the others start frames of their own");
    queue_idle(1, 40);
    queue_frame(1, 48, 8, 9, 15, 2);
    queue_idle(1, 200);
    queue_idle(2, 300);
    for (int frame = 0; frame < 5; frame++) begin
      queue_frame(2, 40, frame == 3 ? 8 : 4, 9, 13, 2);
      queue_idle(2, 400);
    end
    queue_idle(0, 11);
    for (int frame = 0; frame < 3; frame++) queue_frame(0, 56, 6, 9, 21, 1);
    queue_idle(3, 77);
    for (int frame = 0; frame < 2; frame++) queue_frame(3, 64, 7, 9, 5, 1);

    // Switch to head 2 while head 1 goes on; the last write counts
    note("switch to head 2 while head 1 goes on; the last write counts");
    wait (frame_starts_sent[2] == 1);
    select(3, 0);
    select(2, 3);
    check_register(ADDRESS_STATUS);
    previous = model.pixels_issued;
    wait (frame_starts_sent[2] == 2);
    wait_cycles(30);
    check_register(ADDRESS_STATUS);
    $display("  head 2 started after %0d pixels of head 1", previous);

    // Change the slot while the previous frame is pending
    note("change the slot while the previous frame is pending");
    select(2, 0);
    write_register(ADDRESS_BAND_ROWS, 1);
    set_band(9, 1000, 77);
    wait (frame_starts_sent[2] == 3);
    $display("  slot changed with %0d results pending", model.expected.size());
    set_band(12, 300, 300);
    write_register(ADDRESS_BAND_ROWS, 3);
    set_band(0, 128, 384);
    wait (frame_starts_sent[2] == 4);
    select(2, 2);
    set_band(1, 32, 1200);
    wait (frame_starts_sent[2] == 5);
    drain();
    check_register(ADDRESS_STATUS);
    for (int b = 0; b < 16; b++) check_register(ADDRESS_BAND + 8'(b));
  endtask

  // Largest and smallest spans, first frame after reset
  task automatic test_spans();
    // First frame after reset: rows above the first row read 0
    note("first frame after reset: rows above the first row read 0");
    select(0, 1);
    set_band(0, 0, 9254);
    set_band(1, 10240, 256);
    set_band(2, 256 * 255 + 128, 256);
    set_band(3, 51200, 1946);
    set_band(4, 62976, 256);
    write_register(ADDRESS_BAND_ROWS, 1);
    queue_frame(0, 1024, 5, 8, 0, 4);
    wait_streams();

    // d0 = 255.5 scores nothing, and a second frame sees no rows of the first
    note("d0 = 255.5 scores nothing, and a second frame sees no rows of the first");
    write_register(ADDRESS_BAND_ROWS, 48);
    set_band(0, 256 * 255 + 128, 0);
    queue_frame(0, 300, 2, 8, 3, 0);
    wait_streams();
    set_band(0, 10240, 256);
    queue_frame(0, 1024, 2, 8, 0, 2);
    drain();
  endtask

  // Limits, errors and register values
  task automatic test_limits();
    bit [31:0] pattern;
    int results_before;
    int frames_before;
    int dropped_before;
    int discarded_before;
    int behind_before;
    int buffered_before;
    int starts_dropped_before;
    int zero_beats_before;
    int positive_before;
    int negative_before;
    int lateness;

    // Register values out of range and unmapped addresses
    note("register values out of range and unmapped addresses");
    check_register(ADDRESS_ID);
    write_register(ADDRESS_ID, 32'hffff_ffff);
    check_register(ADDRESS_ID);
    write_register(ADDRESS_SELECT, 32'hffff_ffcc);
    check_register(ADDRESS_SELECT);
    write_register(ADDRESS_BAND_ROWS, 32'hffff_ffff);
    check_register(ADDRESS_BAND_ROWS);
    write_register(ADDRESS_STATUS, 32'hffff_ffff);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_CTRL);
    for (int b = 0; b < 16; b++) set_band(b, $urandom, $urandom);
    write_register(ADDRESS_BAND_ROWS, 32'h0000_02a5);
    select(1, 2);

    // Write a pattern and then its complement to every unmapped address, reading the map back after each
    note("writes to every unmapped address leave the mapped registers unchanged");
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = ADDRESS_STATUS + 1; address < 256; address++) begin
        if (address < ADDRESS_BAND || address >= ADDRESS_BAND + 16) begin
          pattern = {8'(address), ~8'(address), 8'(address) ^ 8'h5a, ~8'(address) ^ 8'h3c};
          write_register(8'(address), pass == 0 ? pattern : ~pattern);
        end
      end
      check_map();
    end

    // Read every unmapped address
    note("every unmapped address reads 0");
    for (int address = ADDRESS_STATUS + 1; address < 256; address++) begin
      if (address < ADDRESS_BAND || address >= ADDRESS_BAND + 16) check_register(8'(address));
    end

    // BAND_ROWS = 0 counts as 1, band 15 for every row from 15 on; P = 0 and P below 1
    note("BAND_ROWS = 0 counts as 1, band 15 for every row from 15 on; P = 0 and P below 1");
    select(2, 3);
    write_register(ADDRESS_BAND_ROWS, 0);
    for (int b = 0; b < 16; b++) set_band(b, $urandom_range(2048, 0), b % 4 == 0 ? 0 : $urandom_range(255, 0));
    set_band(15, 300, 100);
    queue_frame(2, 36, 18, 8, 3, 1);
    wait_streams();

    // Flat regions: zero-energy windows
    note("flat regions: zero-energy windows");
    write_register(ADDRESS_BAND_ROWS, 4);
    set_band(0, 128, 512);
    set_band(1, 0, 200);
    queue_frame(2, 160, 8, 8, 5, 4);

    // Zero-energy candidates against a candidate 0 of either sign
    wait_streams();
    note("zero-energy candidates against a candidate 0 of either sign");
    write_register(ADDRESS_BAND_ROWS, 48);
    set_band(0, 0, 64 * 256);
    zero_beats_before = model.zero_beats_negative;
    positive_before = model.positive_beats_zero;
    negative_before = model.negative_after_zero;
    build_sign_frame(2, 7);
    wait_streams();
    $display("  %0d flat candidates beat a negative candidate 0, %0d positive and %0d negative ones met a flat one",
             model.zero_beats_negative - zero_beats_before, model.positive_beats_zero - positive_before,
             model.negative_after_zero - negative_before);
    if (model.zero_beats_negative == zero_beats_before) fail("no flat candidate met a negative candidate 0");
    if (model.positive_beats_zero == positive_before) fail("no positive candidate met a flat candidate 0");
    if (model.negative_after_zero == negative_before) fail("no negative candidate met a flat candidate 0");
    write_register(ADDRESS_BAND_ROWS, 4);
    set_band(0, 128, 512);

    // One early pixel is buffered, two in a row overrun in the last row
    note("one early pixel is buffered, two in a row overrun in the last row");
    gap_after[2 * 64 + 10] = 4;
    gap_after[2 * 64 + 30] = 4;
    gap_after[2 * 64 + 31] = 4;
    queue_frame(2, 64, 3, 8, 0, 0);
    gap_after.delete();
    gap_after[5 * 64 + 20] = 4;
    gap_after[5 * 64 + 21] = 2;
    queue_frame(2, 64, 6, 8, 0, 1);
    gap_after.delete();
    wait_streams();
    if (model.pixels_dropped != 2) fail($sformatf("the stimulus dropped %0d pixels", model.pixels_dropped));
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 1);
    check_register(ADDRESS_STATUS);

    // Frame starts of the running head meet its own buffered pixel
    note("frame starts of the running head meet its own buffered pixel");
    dropped_before = model.pixels_dropped;
    discarded_before = model.buffered_discarded;
    behind_before = model.frame_starts_behind_buffer;
    buffered_before = model.frame_starts_buffered;
    starts_dropped_before = model.frame_starts_dropped;

    // Send the last pixel 7 cycles early and the frame start 1 cycle later, as the last pixel issues
    gap_after[4 * 40 - 2] = 7;
    gap_after[4 * 40 - 1] = 1;
    queue_frame(2, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_frame(2, 40, 4, 8, 0, 0);
    queue_idle(2, 30);

    // Send the last pixel 3 cycles early and a lone frame start 1 cycle later, which is dropped
    gap_after[4 * 40 - 2] = 3;
    gap_after[4 * 40 - 1] = 1;
    queue_frame(2, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_frame(2, 1, 1, 8, 0, 0);
    queue_idle(2, 30);

    // Send the frame start 1 to 7 cycles after the early last pixel has issued
    lateness = $urandom_range(7, 1);
    gap_after[4 * 40 - 2] = 3;
    gap_after[4 * 40 - 1] = 5 + lateness;
    queue_frame(2, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_frame(2, 40, 4, 8, 0, 0);
    wait_streams();
    $display("  frame start %0d cycles after the issue of the last pixel", lateness);
    if (model.pixels_dropped != dropped_before + 1 || model.frame_starts_dropped != starts_dropped_before + 1) begin
      fail($sformatf("the stimulus dropped %0d pixels and %0d frame starts, expected only the lone frame start",
                     model.pixels_dropped - dropped_before, model.frame_starts_dropped - starts_dropped_before));
    end
    if (model.frame_starts_behind_buffer != behind_before + 1) fail("no frame start entered the buffer as it issued");
    if (model.frame_starts_buffered != buffered_before + 1) fail("no frame start waited in an empty buffer");
    if (model.buffered_discarded != discarded_before) fail("a buffered pixel of the running head was discarded");
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 1);
    check_register(ADDRESS_STATUS);

    // Flush while idle, then a flush overlapped by the next frame start
    note("flush while idle, then a flush overlapped by the next frame start");
    write_register(ADDRESS_CTRL, 1);
    wait_cycles(100);
    check_register(ADDRESS_STATUS);
    queue_frame(2, 40, 5, 8, 0, 1);
    wait_streams();
    write_register(ADDRESS_CTRL, 1);
    wait_cycles(600);
    check_register(ADDRESS_STATUS);
    queue_frame(2, 40, 5, 8, 0, 1);
    wait_streams();
    check_register(ADDRESS_STATUS);

    // Frame start of the pending head while a pixel of the old head is buffered
    note("frame start of the pending head while a pixel of the old head is buffered");
    frames_before = frame_starts_sent[2];
    gap_after[3] = 4;
    queue_frame(2, 64, 1, 8, 0, 0);
    gap_after.delete();
    queue_idle(3, 302);
    queue_frame(3, 48, 3, 8, 0, 1);
    wait (frame_starts_sent[2] > frames_before);
    select(3, 3);
    wait_streams();
    if (model.buffered_discarded != 1) fail("the stimulus missed the buffered pixel");
    check_register(ADDRESS_STATUS);
    select(2, 3);

    // A row longer than 1,024 pixels
    note("a row longer than 1,024 pixels");
    write_register(ADDRESS_BAND_ROWS, 48);
    set_band(0, 46080, 1000);
    queue_frame(2, 1030, 2, 8, 0, 0);
    wait_streams();
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 4);
    check_register(ADDRESS_STATUS);

    // Results blocked by valid words of the slot
    note("results blocked by valid words of the slot");
    queue_frame(2, 40, 10, 8, 0, 1);
    queue_frame(2, 40, 8, 8, 0, 1);
    results_before = model.results_made;
    wait (model.results_made > results_before + 60);
    allow_skips = 1;
    block_slot = 1;
    wait_cycles(200);
    block_slot = 0;
    wait_cycles(100);
    allow_skips = 0;
    model.drop = 1;
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 2);
    check_register(ADDRESS_STATUS);
    drain();
    if (results_skipped == 0) fail("no result was dropped while the slot was blocked");
    $display("  %0d results dropped while the slot was blocked", results_skipped);
    $display("  %0d results took a flat candidate after candidate 0", model.zero_energy_wins);
    if (model.zero_energy_wins == 0) fail("no result took a flat candidate after candidate 0");
  endtask

  // Both buses pass unchanged with traffic on every head
  task automatic test_passthrough();
    foreign_percent = 40;
    allow_skips = 1;
    select(3, 1);
    note("frames on every head, valid words in every slot");
    set_band(0, 128, 700);
    for (int h = 0; h < 4; h++) begin
      queue_idle(h, 3 * h + 1);
      for (int frame = 0; frame < 2; frame++) queue_frame(h, 48 + 8 * h, 3, 8 + h, 7, 1);
    end
    wait_streams();
    foreign_percent = 0;
    drain();

    // A long run of valid words may fill the merger; that must show in DROP
    note($sformatf("%0d results dropped", results_skipped));
    model.drop = results_skipped > 0;
    check_register(ADDRESS_STATUS);
    allow_skips = 0;
    foreign_percent = 95;
    note("nearly every word of the result bus valid");
    for (int h = 0; h < 4; h++) queue_frame(h, 32, 2, 8, 0, 0);
    wait_streams();
    wait_cycles(100);
  endtask

  // Resets in mid-traffic and an access right after each
  task automatic test_resets();
    int results_before;
    select(1, 2);
    set_band(0, 256, 512);
    write_register(ADDRESS_BAND_ROWS, 5);

    // Compute reset at its minimum length with results queued
    note("compute reset at its minimum length with results queued");
    queue_frame(1, 80, 6, 8, 4, 2);
    wait (model.results_made > 40);
    fork
      pulse_reset(4);
      begin
        @(posedge rst_n);
        check_register(ADDRESS_BAND_ROWS);
      end
    join
    wait_streams();
    check_register(ADDRESS_SELECT);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_BAND);
    band_rows_mirror[0] = 48;
    select(1, 2);
    set_band(0, 256, 512);
    queue_frame(1, 80, 6, 8, 4, 2);
    wait_streams();

    // Bridge reset alone while the compute path goes on
    note("bridge reset alone while the compute path goes on");
    queue_frame(1, 80, 6, 8, 4, 2);
    wait_cycles(300);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1;
    check_register(ADDRESS_SELECT);
    wait_streams();
    check_register(ADDRESS_BAND);

    // Both together
    note("both together");
    results_before = model.results_made;
    queue_frame(1, 80, 6, 8, 4, 2);
    wait (model.results_made > results_before + 100);
    fork
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
      pulse_reset(4);
    join
    band_rows_mirror[0] = 48;
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    write_register(ADDRESS_BAND_ROWS, 7);
    wait_streams();
    check_register(ADDRESS_BAND_ROWS);
    wait_cycles(30);
    queue_frame(0, 64, 6, 8, 4, 2);
    drain();
    check_register(ADDRESS_STATUS);
  endtask

  // Register transfers cut by either reset in every cycle
  // Transfer without the model, for accesses that a reset may cut
  task automatic raw_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    transfer(1, write, address, data, read_data);
  endtask

  task automatic test_transfers();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] previous_value;
    int rises;
    // Compute reset in each clk cycle of a transfer
    note("compute reset in each clk cycle of a transfer");
    for (int delay = 0; delay < 60; delay += 1) begin
      value = 32'(100 + delay);
      previous_value = model.read_register(ADDRESS_BAND_ROWS);
      rises = ack_rises;
      fork
        raw_access(delay % 2 == 0, ADDRESS_BAND_ROWS, value, data);
        begin
          @(posedge reg_req);
          repeat (delay) @(negedge clk);
          rst_n = 0;
          repeat (4) @(negedge clk);
          rst_n = 1;
        end
      join
      wait_cycles(8);
      if (ack_rises != rises + 1) fail($sformatf("delay %0d: %0d acknowledges", delay, ack_rises - rises));
      model.forget_expected();
      if (delay % 2 == 0) begin
        if (data !== 0) fail($sformatf("delay %0d: write returned read data %h", delay, data));
      end else if (data !== previous_value && data !== 48) begin
        fail($sformatf("delay %0d: BAND_ROWS read returned %h, neither %h nor 48", delay, data, previous_value));
      end
      register_access(0, ADDRESS_BAND_ROWS, 0, data);
      if (delay % 2 == 0) begin
        if (data !== value && data !== 48) fail($sformatf("delay %0d: BAND_ROWS reads %h", delay, data));
        if (data === value) model.write_register(ADDRESS_BAND_ROWS, value);
      end else if (data !== 48) begin
        fail($sformatf("delay %0d: BAND_ROWS reads %h after reset", delay, data));
      end
      check_register(ADDRESS_BAND_ROWS);
      check_register(ADDRESS_ID);
    end

    // Bridge reset in each cfg_clk cycle of a transfer
    note("bridge reset in each cfg_clk cycle of a transfer");
    for (int delay = 0; delay < 14; delay++) begin
      value = $urandom;
      write_register(ADDRESS_BAND + 8'd6, ~value);
      fork
        begin
          @(negedge cfg_clk);
          reg_we = 1;
          reg_addr = ADDRESS_BAND + 8'd6;
          reg_wdata = value;
          reg_req = 1;
          repeat (delay) @(negedge cfg_clk);
          cfg_rst_n = 0;
          reg_req = 0;
          repeat (4) @(negedge cfg_clk);
          cfg_rst_n = 1;
        end
      join
      repeat (3) @(negedge cfg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("delay %0d: reg_ack %b after the bridge reset", delay, reg_ack));
      ack_rises = 0;
      requests = 0;
      register_access(0, ADDRESS_BAND + 8'd6, 0, data);
      if (data !== value && data !== ~value) fail($sformatf("delay %0d: BAND6 reads %h, neither %h nor %h",
                                                            delay, data, value, ~value));
      model.write_register(ADDRESS_BAND + 8'd6, data);
      band_mirror[0][6] = data;
      check_register(ADDRESS_ID);
    end

    // Traffic still decodes
    note("traffic still decodes");
    select(0, 0);
    set_band(0, 256, 300);
    queue_frame(0, 64, 6, 8, 4, 2);
    drain();
  endtask

  // Bridge reset one cfg_clk cycle after a write request. The request has then reached the clk side, whose
  // synchronizer blocks the access only two clk cycles after the raw reset, so the write is always performed.
  task automatic test_bridge_write();
    bit [31:0] data;
    bit [31:0] value;
    note("bridge reset in the cfg_clk cycle after a write request, at 24 clock phases");
    for (int attempt = 0; attempt < 24; attempt++) begin
      value = $urandom;
      write_register(ADDRESS_BAND + 8'd6, ~value);
      wait_cycles(attempt % 5);

      // Request, then reset at the next falling edge of cfg_clk
      @(negedge cfg_clk);
      reg_we = 1;
      reg_addr = ADDRESS_BAND + 8'd6;
      reg_wdata = value;
      reg_req = 1;
      @(negedge cfg_clk);
      cfg_rst_n = 0;
      reg_req = 0;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1;
      repeat (3) @(negedge cfg_clk);
      ack_rises = 0;
      requests = 0;

      // Read back the written word
      register_access(0, ADDRESS_BAND + 8'd6, 0, data);
      if (data !== value) fail($sformatf("attempt %0d: BAND6 reads %h, not the written %h", attempt, data, value));
      model.write_register(ADDRESS_BAND + 8'd6, data);
      band_mirror[0][6] = data;
    end
    check_register(ADDRESS_ID);

    // Traffic still decodes
    note("traffic still decodes");
    select(0, 0);
    set_band(0, 256, 300);
    queue_frame(0, 64, 6, 8, 4, 2);
    drain();
  endtask

  initial begin
    open_run("test", test_name);
    start_up();
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "spans": test_spans();
      "limits": test_limits();
      "passthrough": test_passthrough();
      "resets": test_resets();
      "transfers": test_transfers();
      "bridge_write": test_bridge_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
