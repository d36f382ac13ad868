// Rosefinch testbench
module rosefinch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INSTANCES = 1;
  localparam realtime CFG_CLOCK_START = 7.3;
  localparam bit UNEVEN_FRAMES = 0;

  // clk edges from the one that performs the START write to the one that sets DONE
  localparam int TEST_CYCLES = 44_044;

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
    int seeded;
    seed_process(1);
    seeded = seed_generation;
    forever begin
      @(negedge clk);
      if (seeded != seed_generation) begin
        seed_process(1);
        seeded = seed_generation;
      end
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

  // A memory test bars result words from the second edge after its start until the model's first result
  // after it. The bench's cycle count equals the model's edge count.
  bit          results_barred = 0;
  longint      results_barred_from = 0;
  longint      last_result_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (check_buses && bus_result(pix_history[2], res_history[2])) begin
      if (results_barred && cycle >= results_barred_from) begin
        fail($sformatf("cycle %0d: result word %h during a memory test or the warm-up after it", cycle, res_out));
      end
      last_result_cycle = cycle;
      dut_results.push_back(res_out);
    end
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
  longint      call_edge;
  longint      access_edge;
  event        call_finished;

  initial begin : register_server
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit raw;
    int waited;
    int seeded;
    longint performed;
    seed_process(2);
    seeded = seed_generation;
    forever begin
      wait (call_address.size() > 0);
      if (seeded != seed_generation) begin
        seed_process(2);
        seeded = seed_generation;
      end
      write = call_write.pop_front();
      address = call_address.pop_front();
      data = call_data.pop_front();
      raw = call_raw.pop_front();
      @(negedge cfg_clk);
      drive_request(0, write, address, data);
      requests++;
      waited = 0;
      performed = -1;
      do begin
        @(posedge cfg_clk);

        // The edge that samples the request has it performed at the third clk edge after it
        if (waited == 0) begin
          performed = model.edges + 3;
          if (write && !raw && address == ADDRESS_MBIST_CTRL) model.schedule_control(performed, data);
        end
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400) fail($sformatf("no acknowledge for address %h", address));
      call_result = reg_rdata;
      call_edge = performed;
      end_request(0, "", address);
      if (write && !raw) begin
        if (call_result !== 0) fail($sformatf("write of %h returned read data %h", address, call_result));
        model.write_register(address, data);
      end
      calls_done++;
      -> call_finished;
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

    // Wait on one shared event, because the simulator gives every wait on an expression a trigger of its own
    while (calls_done < ticket) @(call_finished);
    read_data = call_result;
    access_edge = call_edge;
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
    want = model.read_register(address, access_edge);
    if (data !== want) fail($sformatf("register %h reads %h, expected %h", address, data, want));
  endtask

  task automatic check_map();
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_SELECT);
    check_register(ADDRESS_BAND_ROWS);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_MBIST_CTRL);
    check_register(ADDRESS_MBIST_STATUS);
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
  event frame_finished;

  initial begin : frame_builder
    int seeded;
    seed_process(3);
    seeded = seed_generation;
    forever begin
      wait (frame_request.size() >= 7);
      if (seeded != seed_generation) begin
        seed_process(3);
        seeded = seed_generation;
      end
      build_requested_frame();
      -> frame_finished;
    end
  end

  task automatic queue_frame(input int head, input int width, input int rows, input int gap,
                             input int blank, input int flat_stripes);
    int ticket;
    ticket = request_frame(head, 0, width, rows, gap, blank, flat_stripes);
    while (frames_built < ticket) @(frame_finished);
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

  task automatic report_pass();
    if (model.unspecified_hits > 0) fail($sformatf("the stimulus read %0d unspecified window elements",
                                                  model.unspecified_hits));
    if (ack_rises != requests) fail($sformatf("%0d acknowledges for %0d requests", ack_rises, requests));
    $display("test %s: %0d results, %0d pixels and %0d empty positions issued (%0d of %0d positions)",
             test_name, results_checked, model.pixels_issued, model.empty_issued, model.pixels_issued +
             model.empty_issued, model.positions_issued);
    $display("test %s: %0d pixels dropped, %0d discarded, %0d reg_rdata changes, %0d errors", test_name,
             model.pixels_dropped, model.pixels_discarded, rdata_changes, errors);
  endtask

  task automatic finish_test();
    report_pass();
    finish_bench();
  endtask

  // Go through the run's test again from power-up with another seed, as a run of its own would
  task automatic next_pass(input int unsigned next_seed);
    report_pass();
    pass_seed = next_seed;
    seed = next_seed;
    seed_generation++;
    seed_process(0);
    foreign_percent = 5;
    allow_skips = 0;
    block_slot = 0;
    own_slot = 0;
    results_skipped = 0;
    foreach (frame_starts_sent[h]) frame_starts_sent[h] = 0;
    model.clear_counts();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    @(negedge clk);
    start_up();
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
    write_register(ADDRESS_MBIST_CTRL, 32'hffff_fffe);
    check_register(ADDRESS_MBIST_CTRL);
    write_register(ADDRESS_MBIST_STATUS, 32'hffff_ffff);
    check_register(ADDRESS_MBIST_STATUS);
    for (int b = 0; b < 16; b++) set_band(b, $urandom, $urandom);
    write_register(ADDRESS_BAND_ROWS, 32'h0000_02a5);
    select(1, 2);

    // Write a pattern and then its complement to every unmapped address, reading the map back after each
    note("writes to every unmapped address leave the mapped registers unchanged");
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = ADDRESS_MBIST_STATUS + 1; address < 256; address++) begin
        if (address < ADDRESS_BAND || address >= ADDRESS_BAND + 16) begin
          pattern = {8'(address), ~8'(address), 8'(address) ^ 8'h5a, ~8'(address) ^ 8'h3c};
          write_register(8'(address), pass == 0 ? pattern : ~pattern);
        end
      end
      check_map();
    end

    // Read every unmapped address
    note("every unmapped address reads 0");
    for (int address = ADDRESS_MBIST_STATUS + 1; address < 256; address++) begin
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

  // Bridge reset at a range of delays after the cfg_clk edge that samples a write request. A reset later than
  // two clk cycles after that edge must leave the written word, and an earlier one the old or the new word.
  localparam realtime BRIDGE_RESET_DELAYS[20] = '{0.5, 2.0, 4.0, 6.0, 8.0, 10.0, 12.0, 14.0, 16.0, 17.0,
                                                 18.0, 19.0, 20.0, 22.0, 25.0, 30.0, 50.0, 60.0, 100.0, 140.0};

  task automatic test_bridge_write();
    bit [31:0] data;
    bit [31:0] again;
    bit [31:0] value;
    realtime   sampled;
    realtime   delay;
    bit        late;
    int        late_count = 0;
    int        late_written = 0;
    int        early_written = 0;
    int        early_kept = 0;
    note($sformatf("bridge reset at %0d delays after a write request, late beyond %0.3f ns",
                   $size(BRIDGE_RESET_DELAYS), 2 * clk_period));
    for (int attempt = 0; attempt < 3 * $size(BRIDGE_RESET_DELAYS); attempt++) begin
      delay = BRIDGE_RESET_DELAYS[attempt % $size(BRIDGE_RESET_DELAYS)];
      value = $urandom;
      write_register(ADDRESS_BAND + 8'd6, ~value);
      wait_cycles(attempt % 5);

      // Request, then the reset at the chosen delay after the edge that samples it
      @(negedge cfg_clk);
      reg_we = 1;
      reg_addr = ADDRESS_BAND + 8'd6;
      reg_wdata = value;
      reg_req = 1;
      @(posedge cfg_clk);
      sampled = $realtime;
      #(delay);
      cfg_rst_n = 0;
      reg_req = 0;
      late = $realtime - sampled > 2 * clk_period;
      repeat (5) @(negedge cfg_clk);
      cfg_rst_n = 1;
      repeat (3) @(negedge cfg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("attempt %0d: reg_ack %b after the bridge reset", attempt, reg_ack));
      ack_rises = 0;
      requests = 0;

      // Read back twice, so that a write held over the reset shows
      register_access(0, ADDRESS_BAND + 8'd6, 0, data);
      wait_cycles(40);
      register_access(0, ADDRESS_BAND + 8'd6, 0, again);
      if (again !== data) fail($sformatf("attempt %0d: BAND6 changed from %h to %h after the reset", attempt,
                                         data, again));
      if (late) begin
        late_count++;
        if (data === value) late_written++;
        if (data !== value) fail($sformatf("attempt %0d: reset %0.1f ns after the request, BAND6 reads %h, not %h",
                                           attempt, delay, data, value));
      end else if (data === value) begin
        early_written++;
      end else if (data === ~value) begin
        early_kept++;
      end else begin
        fail($sformatf("attempt %0d: reset %0.1f ns after the request, BAND6 reads %h, neither %h nor %h", attempt,
                       delay, data, value, ~value));
      end
      model.write_register(ADDRESS_BAND + 8'd6, data);
      band_mirror[0][6] = data;
    end
    note($sformatf("%0d of %0d late resets left the written word, of %0d early ones %0d wrote and %0d kept the old word",
                   late_written, late_count, 3 * $size(BRIDGE_RESET_DELAYS) - late_count, early_written, early_kept));
    check_register(ADDRESS_ID);

    // Traffic still decodes
    note("traffic still decodes");
    select(0, 0);
    set_band(0, 256, 300);
    queue_frame(0, 64, 6, 8, 4, 2);
    drain();
  endtask

  // Rows staged for the dropped-start test, each pixel with its own pause after it
  localparam int STAGED_DISPARITY = 18;
  logic [23:0] staged[$];
  int          staged_early = 0;
  bit          staged_after_early = 0;

  function automatic void stage_row(input bit frame_start, input int pauses[$]);
    int speckle[];
    int amplitude;
    int carrier;
    int value1;
    int value2;
    bit [22:0] field;
    speckle = new[pauses.size() + 32];
    foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
    amplitude = $urandom_range(24, 0);
    staged_early = 0;
    for (int x = 0; x < pauses.size(); x++) begin
      carrier = amplitude * CARRIER[x % 8] / 181;
      value1 = 512 + carrier + speckle[x + 32];
      value2 = 512 + carrier + speckle[x + 32 - STAGED_DISPARITY] + $urandom_range(4, 0) - 2;
      field = 0;
      field[9:0] = 10'(clamp_pixel(value1));
      field[19:10] = 10'(clamp_pixel(value2));
      field[20] = 1;
      field[21] = x == 0;
      field[22] = x == 0 && frame_start;
      staged.push_back({1'b0, field});
      if (staged_after_early) staged_early++;
      staged_after_early = pauses[x] < 8;
      repeat (pauses[x] - 1) staged.push_back(IDLE);
    end
  endfunction

  // Stage a frame at one pixel every 8 cycles, except for a burst of pixels 1 cycle apart. The burst starts
  // after pixel burst_at, counted across the rows, and a burst that runs past the last pixel reaches into
  // whatever is staged next.
  function automatic void stage_frame(input bit frame_start, input int widths[$], input int burst_at = -1,
                                      input int burst_length = 2);
    int pauses[$];
    int index;
    index = 0;
    foreach (widths[y]) begin
      pauses.delete();
      for (int x = 0; x < widths[y]; x++) begin
        pauses.push_back(burst_at >= 0 && index >= burst_at && index < burst_at + burst_length ? 1 : 8);
        index++;
      end
      stage_row(frame_start && y == 0, pauses);
    end
  endfunction

  // Idle cycles after the last pause, so that the next pixel issues as it arrives
  function automatic void stage_gap(input int cycles);
    repeat (cycles) staged.push_back(IDLE);
    staged_after_early = 0;
  endfunction

  // Send staged pixels with their pauses, all of them or the first few
  function automatic void send_staged(input int head, input int pixels = -1);
    int sent;
    sent = 0;
    while (staged.size() > 0 && (pixels < 0 || sent < pixels || staged[0][23])) begin
      if (!staged[0][23]) sent++;
      stream[head].push_back(staged.pop_front());
    end
  endfunction

  task automatic expect_carry(input string what);
    if (!model.carried_line_start) fail($sformatf("no start carried %s", what));
  endtask

  task automatic check_count(input string what, input int count, input int earlier, input int wanted);
    if (count - earlier != wanted) fail($sformatf("%s: %0d, expected %0d", what, count - earlier, wanted));
  endtask

  task automatic check_flags();
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 7);
    check_register(ADDRESS_STATUS);
  endtask

  // Random frames with bursts faster than one pixel every 8 cycles, often near row and frame starts.
  // Each row is made shorter than the row above by the early pixels of that row above, the most that it can
  // lose, so that no window reaches past the end of an older row.
  task automatic random_drop_frames(input int head, input int frames);
    int pauses[$];
    int width;
    int rows;
    int burst;
    int near_end;
    for (int frame = 0; frame < frames; frame++) begin
      width = $urandom_range(64, 20);
      rows = $urandom_range(7, 1);
      burst = 0;
      for (int y = 0; y < rows && width > 0; y++) begin
        pauses.delete();
        near_end = $urandom_range(3, 0);
        for (int x = 0; x < width; x++) begin
          if (burst == 0) begin
            if (x >= width - 1 - near_end && $urandom_range(99, 0) < 35) burst = $urandom_range(4, 1);
            else if ($urandom_range(99, 0) < 2) burst = $urandom_range(3, 1);
          end
          if (burst > 0) begin
            pauses.push_back($urandom_range(7, 1));
            burst--;
          end else begin
            pauses.push_back(8 + ($urandom_range(9, 0) == 0 ? $urandom_range(6, 1) : 0));
          end
        end

        // Leave a gap after the frame, short at times
        if (y == rows - 1 && burst == 0) begin
          pauses[width - 1] = $urandom_range(3, 0) == 0 ? $urandom_range(7, 1) : $urandom_range(60, 8);
        end
        stage_row(y == 0, pauses);
        width -= staged_early;
      end
      send_staged(head);
      if (frame % 10 == 9) begin
        wait_streams();
        note($sformatf("%0d random frames: %0d pixels dropped, %0d line starts among them, %0d starts carried",
                       frame + 1, model.pixels_dropped, model.line_starts_dropped,
                       model.line_starts_carried + model.frame_starts_carried));
      end
    end
    wait_streams();
  endtask

  // Line and frame starts that an overrun drops
  task automatic test_dropped_starts();
    int line_before;
    int frame_before;
    int again_before;
    int replaced_before;
    int discarded_before;
    select(2, 1);
    set_band(0, 16 * 256, 256);
    set_band(1, 30 * 256, 192);
    set_band(2, 8 * 256, 320);

    // Pixels 94 to 96 arrive 1 cycle apart, so the start of row 2 is dropped
    note("a line start dropped, the next pixel starts the row");
    line_before = model.line_starts_carried;
    stage_frame(1, '{48, 48, 48, 47, 47}, 94);
    send_staged(2);
    wait_streams();
    check_count("line starts carried", model.line_starts_carried, line_before, 1);
    check_flags();

    // Slot and band height change before the pixel that takes the frame start
    note("a frame start dropped during a running frame, slot and band height taken at the next pixel");
    frame_before = model.frame_starts_carried;
    stage_frame(1, '{40, 40, 40}, 118);
    stage_frame(1, '{40, 39, 39});
    send_staged(2, 121);
    wait_streams();
    expect_carry("after the dropped frame start");
    select(2, 3);
    write_register(ADDRESS_BAND_ROWS, 1);
    send_staged(2);
    wait_streams();
    check_count("frame starts carried", model.frame_starts_carried, frame_before, 1);
    check_flags();
    write_register(ADDRESS_BAND_ROWS, 48);

    // The rest of the row is not taken after the flush
    note("a flush while a line start is carried");
    replaced_before = model.carried_starts_replaced;
    stage_frame(1, '{40, 40, 40}, 78);
    stage_frame(1, '{40, 40, 40});
    send_staged(2, 81);
    wait_streams();
    expect_carry("before the flush");
    write_register(ADDRESS_CTRL, 1);
    wait_cycles(257 * 8 + 100);
    check_register(ADDRESS_STATUS);
    send_staged(2);
    wait_streams();
    check_count("carried starts replaced", model.carried_starts_replaced, replaced_before, 1);
    check_flags();

    note("a frame start of a new head while a line start is carried");
    replaced_before = model.carried_starts_replaced;
    stage_frame(1, '{40, 40, 40}, 78);
    send_staged(2, 81);
    wait_streams();
    expect_carry("before the head change");
    staged.delete();
    select(3, 2);
    stage_frame(1, '{40, 40, 40});
    send_staged(3);
    wait_streams();
    check_count("carried starts replaced", model.carried_starts_replaced, replaced_before, 1);
    select(2, 1);
    stage_frame(1, '{40, 40, 40});
    send_staged(2);
    wait_streams();
    check_flags();

    // The old head goes on until the new one starts a frame, and keeps its slot
    note("a frame start carried while a head change is pending");
    frame_before = model.frame_starts_carried;
    stage_frame(1, '{40, 40}, 78);
    stage_frame(1, '{40, 39, 39});
    send_staged(2, 81);
    wait_streams();
    expect_carry("before the head change");
    select(3, 0);
    send_staged(2);
    wait_streams();
    check_register(ADDRESS_STATUS);
    stage_frame(1, '{40, 40});
    send_staged(3);
    wait_streams();
    check_count("frame starts carried", model.frame_starts_carried, frame_before, 1);
    select(2, 1);
    check_flags();

    // A plain pixel, line then line, line then frame, frame then line
    note("a second drop while a start is carried");
    again_before = model.starts_dropped_again;
    line_before = model.line_starts_carried;
    frame_before = model.frame_starts_carried;
    stage_frame(1, '{40, 40, 40, 38, 38}, 78, 3);
    stage_gap(16);
    stage_frame(1, '{40, 40, 1, 40, 39, 39}, 78, 3);
    stage_gap(16);
    stage_frame(1, '{40, 40, 1}, 78, 3);
    stage_frame(1, '{40, 39, 39});
    stage_gap(16);
    stage_frame(1, '{40, 40}, 78, 2);
    stage_frame(1, '{1, 40, 39, 39}, 0, 1);
    send_staged(2);
    wait_streams();
    check_count("second drops while a start is carried", model.starts_dropped_again, again_before, 4);
    check_count("line starts carried", model.line_starts_carried, line_before, 2);
    check_count("frame starts carried", model.frame_starts_carried, frame_before, 2);
    check_flags();

    // The pixel that takes the start is not discarded, although column 1,023 was reached
    note("a dropped start after a row of 1,024 pixels and after a row longer than that");
    line_before = model.line_starts_carried;
    discarded_before = model.pixels_discarded;
    stage_frame(1, '{1024, 1024}, 1022);
    send_staged(2);
    wait_streams();
    check_flags();
    stage_frame(1, '{1029, 1024}, 1022, 7);
    send_staged(2);
    wait_streams();
    check_count("line starts carried", model.line_starts_carried, line_before, 2);
    check_count("pixels discarded", model.pixels_discarded, discarded_before, 5);
    check_flags();

    // Two rows that a lost start would merge past column 1,023
    note("a dropped start between rows of 600 pixels");
    stage_frame(1, '{600, 600}, 598);
    send_staged(2);
    wait_streams();
    check_flags();

    note("compute reset while a line start is carried");
    stage_frame(1, '{40, 40, 40}, 78);
    send_staged(2, 81);
    wait_streams();
    expect_carry("before the reset");
    staged.delete();
    pulse_reset(4);
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    band_rows_mirror[0] = 48;
    check_register(ADDRESS_STATUS);
    select(2, 1);
    set_band(0, 16 * 256, 256);
    stage_frame(1, '{40, 40, 40});
    send_staged(2);
    wait_streams();
    check_flags();

    note("random bursts near row and frame starts");
    select(1, 2);
    write_register(ADDRESS_BAND_ROWS, 3);
    random_drop_frames(1, 120);
    check_register(ADDRESS_STATUS);
    drain();
    check_register(ADDRESS_STATUS);
    $display("  %0d pixels dropped: %0d line starts (%0d frame starts among them), %0d while a start was carried",
             model.pixels_dropped, model.line_starts_dropped, model.frame_starts_dropped, model.starts_dropped_again);
    $display("  starts carried: %0d line starts, %0d frame starts, %0d replaced by a start of their own",
             model.line_starts_carried, model.frame_starts_carried, model.carried_starts_replaced);
    if (model.line_starts_carried < 20 || model.frame_starts_carried < 5) fail("too few carried starts");
  endtask

  // Memory test timing. Edges are counted as the model counts them, from power-up, and times are taken in
  // whole picoseconds, at which clk and cfg_clk edges never meet.
  localparam string MEMORY_NAME[7] = '{"LB", "REF0", "REF1", "REF2", "REF3", "PEND0", "PEND1"};

  longint      test_start_edge = -1;
  longint      test_read_time = -1;
  int          test_after = 0;
  int          tests_run = 0;

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic longint clk_picoseconds();
    return picoseconds(model.edge_time) - picoseconds(model.previous_edge_time);
  endfunction

  task automatic wait_cfg_edge(input longint time_ps);
    while (picoseconds($realtime) < time_ps) @(posedge cfg_clk);
    if (picoseconds($realtime) != time_ps) fail($sformatf("missed the cfg_clk edge at %0d ps", time_ps));
  endtask

  function automatic bit [31:0] check_control(input int memory, input int address, input int bit_index);
    return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 2'd0, 1'b1, 1'b0};
  endfunction

  function automatic bit [31:0] failure_status(input int memory, input int address, input int bit_index);
    return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 4'b0010};
  endfunction

  // Lift the bar on result words at the model's first result after the test, unless another test starts first
  task automatic watch_results(input int number);
    int made;
    int positions;

    // Poll at the clock, because a wait on the edge count would wake the scheduler at every edge
    while (model.edges <= test_start_edge) @(posedge clk);
    made = model.results_made;
    positions = model.positions_issued;
    while (model.results_made == made && tests_run == number) @(posedge clk);
    if (tests_run == number) begin
      results_barred = 0;
      note($sformatf("first result after memory test %0d, at the %0dth position issued after it", number,
                     model.positions_issued - positions));
    end
  endtask

  // Start a test and line up a later MBIST_STATUS read with its end, stretching one cfg_clk cycle. The read is
  // performed `after` edges past the end edge and shows the status after the edge before it, so 0 sees the
  // last BUSY and 1 the first DONE.
  task automatic start_test(input bit [31:0] control, input int after);
    longint cfg_ps;
    longint clk_ps;
    longint now;
    longint target;
    longint periods;
    write_register(ADDRESS_MBIST_CTRL, control | 1);
    tests_run++;
    test_after = after;
    test_start_edge = access_edge;
    note($sformatf("memory test %0d started at edge %0d with MBIST_CTRL %h", tests_run, test_start_edge,
                   control | 1));
    if (last_result_cycle >= test_start_edge + 2) begin
      fail($sformatf("result word at cycle %0d, after the test started", last_result_cycle));
    end
    results_barred_from = test_start_edge + 2;
    results_barred = 1;
    fork
      watch_results(tests_run);
    join_none

    // Results of before the test are lost, as at a reset
    compare_results();
    if (dut_results.size() > 0) fail($sformatf("%0d results the model lost at the test start", dut_results.size()));
    dut_results.delete();
    model.forget_expected();

    // Sample the read in the middle of the clk cycle before its edge, between cfg_clk edges
    @(posedge cfg_clk);
    #1;
    now = picoseconds($realtime) - 1000;
    cfg_ps = picoseconds(cfg_period);
    clk_ps = clk_picoseconds();
    target = picoseconds(model.edge_time) + (test_start_edge + TEST_CYCLES + after - 3 - model.edges) * clk_ps +
             clk_ps / 2;
    periods = (target - now) / cfg_ps;
    cfg_stretch = real'(target - now - periods * cfg_ps) / 1000.0;
    test_read_time = target;
  endtask

  // Read MBIST_STATUS and print the place a failed test names, before any check of it
  task automatic check_test_status(input bit [31:0] want, input string when);
    bit [31:0] data;
    bit [31:0] modelled;
    register_access(0, ADDRESS_MBIST_STATUS, 0, data);
    modelled = model.read_register(ADDRESS_MBIST_STATUS, access_edge);
    if (data[1] && !data[2]) begin
      $display("  MBIST_STATUS %h %s: failed in memory %0d (%s), address %0d, bit %0d", data, when, data[6:4],
               data[6:4] < 7 ? MEMORY_NAME[data[6:4]] : "none", data[24:16], data[13:8]);
    end else begin
      $display("  MBIST_STATUS %h %s, edge %0d", data, when, access_edge);
    end
    if (data !== modelled) fail($sformatf("MBIST_STATUS reads %h %s, the model has %h", data, when, modelled));
    else if (data !== want) fail($sformatf("MBIST_STATUS reads %h %s, expected %h", data, when, want));
  endtask

  // Read MBIST_STATUS at the lined-up edge, then once more after the end
  task automatic end_test(input bit [31:0] want);
    while (calls_done != calls_issued) @(call_finished);
    wait_cfg_edge(test_read_time - picoseconds(cfg_period));
    check_test_status(test_after == 0 ? 32'd1 : want, test_after == 0 ? "one edge before the end" : "at the end");
    if (access_edge != test_start_edge + TEST_CYCLES + test_after) begin
      fail($sformatf("lined-up read performed at edge %0d, not %0d", access_edge,
                     test_start_edge + TEST_CYCLES + test_after));
    end
    check_test_status(want, "after the end");
  endtask

  // Queue idle cycles on a head so that the next entry queued is driven for the given model edge
  task automatic pad_stream(input int head, input longint edge_number);
    longint pad;
    @(posedge clk);
    #1;
    pad = edge_number - model.edges - 1 - stream[head].size();
    if (pad < 0) fail($sformatf("head %0d cannot reach edge %0d", head, edge_number));
    else queue_idle(head, int'(pad));
  endtask

  function automatic void queue_lone_start(input int head);
    bit [22:0] field;
    field = 23'($urandom);
    field[22:20] = 3'b111;
    stream[head].push_back({1'b0, field});
  endfunction

  // A passing test in mid-traffic, with requests while it runs and decoding after it. Its self-check lies past
  // the width of PEND1 and inverts nothing.
  task automatic test_memory();
    select(1, 2);
    set_band(0, 256, 512);
    set_band(1, 64, 300);
    write_register(ADDRESS_BAND_ROWS, 3);

    note("results pending, a line start carried and OVERRUN set at the start");
    gap_after[2 * 64 + 30] = 4;
    gap_after[2 * 64 + 31] = 4;
    queue_frame(1, 64, 6, 8, 0, 1);
    gap_after.delete();
    stage_frame(1, '{40, 40, 40}, 78);
    send_staged(1, 81);
    wait_streams();
    expect_carry("before the test");
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_MBIST_CTRL, check_control(6, 17, 40));
    start_test(check_control(6, 17, 40), 0);
    check_map();

    note("a start and a field write during the test are ignored");
    write_register(ADDRESS_MBIST_CTRL, check_control(2, 7, 3) | 1);
    write_register(ADDRESS_MBIST_CTRL, check_control(5, 200, 9));
    check_register(ADDRESS_MBIST_CTRL);
    if (model.starts_ignored != 2) fail($sformatf("the model ignored %0d writes", model.starts_ignored));

    note("FLUSH, SELECT, BAND_ROWS, bands and a STATUS clear during the test");
    write_register(ADDRESS_CTRL, 1);
    check_register(ADDRESS_STATUS);
    select(2, 3);
    write_register(ADDRESS_BAND_ROWS, 2);
    set_band(0, 128, 640);
    set_band(1, 512, 200);
    write_register(ADDRESS_STATUS, 1);
    check_map();

    note("pixels of both heads during the test, the rest of the carried row among them");
    send_staged(1);
    queue_frame(2, 40, 3, 8, 4, 1);
    wait_streams();
    check_register(ADDRESS_STATUS);

    note("frame starts at the last edge the test holds and at the first after it");
    pad_stream(2, test_start_edge + TEST_CYCLES);
    queue_lone_start(2);
    queue_frame(2, 64, 6, 8, 4, 2);
    end_test(32'h6);
    wait_streams();
    drain();
    check_map();
  endtask

  // One test for the self-check of a memory, lined up with one side of the end edge
  task automatic self_check(input int memory, input int address, input int bit_index, input int after);
    note($sformatf("self-check of %s, address %0d, bit %0d", MEMORY_NAME[memory], address, bit_index));
    write_register(ADDRESS_MBIST_CTRL, check_control(memory, address, bit_index));
    check_register(ADDRESS_MBIST_CTRL);
    start_test(check_control(memory, address, bit_index), after);
    check_register(ADDRESS_MBIST_STATUS);
    end_test(failure_status(memory, address, bit_index));
  endtask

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

  // Resets and scan mode during a test, a register access in the first cycle after each, and the self-check
  // of the other memories
  task automatic test_memory_resets();
    select(0, 1);
    set_band(0, 256, 400);

    note("rst_n during the test aborts it");
    start_test(check_control(2, 100, 7), 0);
    wait_cycles(3000);
    check_test_status(1, "before rst_n");
    fork
      pulse_reset(4);
      begin
        @(posedge rst_n);
        check_test_status(0, "in the first access after rst_n");
      end
    join
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    band_rows_mirror[0] = 48;
    check_map();

    note("decoding restarts after the aborted test");
    select(0, 1);
    set_band(0, 256, 400);
    queue_frame(0, 48, 7, 8, 4, 1);
    drain();

    note("cfg_rst_n during the self-check of REF3 resets only the bridge");
    write_register(ADDRESS_MBIST_CTRL, check_control(4, 255, 31));
    start_test(check_control(4, 255, 31), 1);
    wait_cycles(12000);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1;
    check_test_status(1, "in the first access after cfg_rst_n");
    check_register(ADDRESS_MBIST_CTRL);
    end_test(failure_status(4, 255, 31));

    note("scan_mode during the test, then rst_n");
    start_test(0, 0);
    wait_cycles(2000);
    @(negedge clk);
    scan_mode = 1;
    wait_cycles(40);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(6);
    @(negedge clk);
    scan_mode = 0;
    fork
      begin
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1;
        wait_cycles(8);
        compare_results();
        if (dut_results.size() > 0) fail($sformatf("%0d results the model lost at reset", dut_results.size()));
        dut_results.delete();
        model.forget_expected();
      end
      begin
        @(posedge rst_n);
        check_test_status(0, "in the first access after rst_n");
      end
    join
    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
    band_rows_mirror[0] = 48;
    check_map();
    self_check(5, $urandom_range(255, 0), $urandom_range(31, 0), 1);
    self_check(6, $urandom_range(255, 0), $urandom_range(31, 0), 0);
  endtask

  initial begin
    int passes;
    int seed_step;
    open_run("test", test_name);
    start_up();

    // Give the model the test length after time 0, when its own initial block has run
    model.test_cycles = TEST_CYCLES;

    // Frames, limits and resets go through a second seed after a power-up
    passes = 1;
    seed_step = 0;
    case (test_name)
      "frames": seed_step = 1;
      "limits": seed_step = 2;
      "resets": seed_step = 3;
      default: ;
    endcase
    if (seed_step > 0) passes = 2;
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) next_pass(seed + seed_step);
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
    end
    finish_test();
  end

endmodule
