// Rosefinch testbench
module rosefinch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_W = 6;
  localparam int IDLE = 1 << 23;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CTRL = 8'h01;
  localparam bit [7:0] ADDRESS_SELECT = 8'h02;
  localparam bit [7:0] ADDRESS_BAND_ROWS = 8'h03;
  localparam bit [7:0] ADDRESS_STATUS = 8'h04;
  localparam bit [7:0] ADDRESS_BAND = 8'h10;
  localparam int CARRIER[8] = '{181, 128, 0, -128, -181, -128, 0, 128};

  // Clocks
  realtime clk_period = 8.695;
  realtime cfg_period = 40.0;
  logic clk = 0;
  logic cfg_clk = 0;

  // Split the period into whole picoseconds so that it stays exact
  initial begin
    real period;
    realtime high;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(cfg_period / 2) cfg_clk = ~cfg_clk;
    end
  end

  // Device under test and model
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic [91:0] pix_in = 0;
  logic [31:0] res_in = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [91:0] pix_out;
  wire  [31:0] res_out;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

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
  int unsigned seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  bit          check_buses = 0;
  int          results_checked = 0;
  int          results_skipped = 0;
  bit          allow_skips = 0;
  logic [31:0] dut_results[$];
  logic [23:0] stream[4][$];
  int          frame_starts_sent[4];
  int          foreign_percent = 5;
  bit          block_slot = 0;
  bit [1:0]    own_slot = 0;
  bit [31:0]   band_mirror[16];
  int          band_rows_mirror = 48;
  int          gap_after[int];
  int          ack_rises = 0;
  int          requests = 0;

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Seed each stimulus process from +seed
  function automatic void seed_process(input int unsigned stream_number);
    int unsigned value;
    process current;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    current = process::self();
    current.srandom(value * 8 + stream_number);

    // Also advance the generator, for simulators that share one generator between processes
    repeat (value * 13 + stream_number) void'($urandom);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // Pixel and result sources
  function automatic logic [22:0] idle_field();
    logic [22:0] field;
    field = 23'($urandom);
    field[20] = 0;
    return field;
  endfunction

  initial begin
    logic [23:0] entry;
    logic [31:0] word;
    seed_process(1);
    forever begin
      @(negedge clk);
      for (int h = 0; h < 4; h++) begin
        entry = IDLE;
        if (stream[h].size() > 0) entry = stream[h].pop_front();
        if (entry[23]) begin
          pix_in[23 * h +: 23] = idle_field();
        end else begin
          pix_in[23 * h +: 23] = entry[22:0];
          if (entry[22]) frame_starts_sent[h]++;
        end
      end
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
    if (check_buses) begin
      if (pix_out !== pix_history[2]) begin
        fail($sformatf("cycle %0d: pix_out %h, expected %h", cycle, pix_out, pix_history[2]));
      end
      if (res_out !== res_history[2]) begin
        if (res_history[2][29] === 1'b0 && res_out[31:30] === res_history[2][31:30] &&
            res_out[29] === 1'b1) begin
          dut_results.push_back(res_out);
        end else begin
          fail($sformatf("cycle %0d: res_out %h, expected %h", cycle, res_out, res_history[2]));
        end
      end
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
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1;
      requests++;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400) fail($sformatf("no acknowledge for address %h", address));
      call_result = reg_rdata;
      @(negedge cfg_clk);
      reg_req = 0;
      reg_we = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      if (waited >= 400) fail($sformatf("acknowledge stays high for address %h", address));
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
    if (address >= ADDRESS_BAND && address < ADDRESS_BAND + 16) band_mirror[address[3:0]] = data;
    if (address == ADDRESS_BAND_ROWS) band_rows_mirror = int'(data[9:0]);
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

  // Cycle helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_streams();
    while (stream[0].size() > 0 || stream[1].size() > 0 || stream[2].size() > 0 || stream[3].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  // Compute reset pulse; queued results are lost
  task automatic pulse_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
    wait_cycles(8);
    compare_results();
    if (dut_results.size() > 0) fail($sformatf("%0d results the model lost at reset", dut_results.size()));
    dut_results.delete();
    model.forget_expected();
  endtask

  // Stimulus: carrier plus speckle, camera 2 shifted by one candidate's offset
  function automatic int clamp_pixel(input int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  function automatic void row_offsets(input int row, output int offset[8]);
    int rows_per_band;
    int band_index;
    int accumulator;
    rows_per_band = band_rows_mirror == 0 ? 1 : band_rows_mirror;
    band_index = row / rows_per_band;
    if (band_index > 15) band_index = 15;
    accumulator = int'(band_mirror[band_index][15:0]) + 128;
    for (int k = 0; k < 8; k++) begin
      if (k > 0) accumulator += int'(band_mirror[band_index][31:16]);
      offset[k] = accumulator >> 8;
    end
  endfunction

  function automatic void build_frame(input int head, input int width, input int rows, input int gap,
                                     input int blank, input int flat_stripes);
    int speckle[];
    int order_of_segment[];
    int stripe_start[4];
    int stripe_end[4];
    int offset[8];
    int disparity;
    int amplitude;
    int shift;
    int value1;
    int value2;
    int carrier;
    int pause;
    int index;
    bit [22:0] field;
    speckle = new[width + 1024];
    order_of_segment = new[width / 32 + 1];
    foreach (order_of_segment[s]) order_of_segment[s] = $urandom_range(7, 0);
    amplitude = $urandom_range(24, 0);

    // Choose stripes: both flat, camera 1 flat, camera 2 flat, full contrast
    for (int s = 0; s < 4; s++) begin
      stripe_start[s] = -1;
      stripe_end[s] = -1;
      if (s < flat_stripes && width >= 48) begin
        stripe_start[s] = $urandom_range(width - 24, 0);
        stripe_end[s] = stripe_start[s] + $urandom_range(40, 14);
      end
    end

    for (int y = 0; y < rows; y++) begin
      row_offsets(y, offset);
      foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
      shift = $urandom_range(7, 0);
      for (int x = 0; x < width; x++) begin
        disparity = offset[order_of_segment[x / 32]];
        if (disparity > 253 || disparity > x + 512) disparity = 0;
        carrier = amplitude * CARRIER[(x + shift) % 8] / 181;
        value1 = 512 + carrier + speckle[x + 512];
        value2 = 512 + carrier + speckle[x + 512 - disparity] + $urandom_range(4, 0) - 2;
        if (x >= stripe_start[0] && x < stripe_end[0]) begin
          value1 = 300;
          value2 = 300;
        end
        if (x >= stripe_start[1] && x < stripe_end[1]) value1 = 700;
        if (x >= stripe_start[2] && x < stripe_end[2]) value2 = 20;
        if (x >= stripe_start[3] && x < stripe_end[3]) begin
          value1 = $urandom_range(1, 0) * 1023;
          value2 = $urandom_range(1, 0) * 1023;
        end
        field = 0;
        field[9:0] = 10'(clamp_pixel(value1));
        field[19:10] = 10'(clamp_pixel(value2));
        field[20] = 1;
        field[21] = x == 0;
        field[22] = x == 0 && y == 0;
        stream[head].push_back({1'b0, field});
        index = y * width + x;
        pause = gap_after.exists(index) ? gap_after[index] : gap;
        repeat (pause - 1) stream[head].push_back(IDLE);
      end
      repeat (blank) stream[head].push_back(IDLE);
    end
  endfunction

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
  int frame_request[$];
  int frames_requested = 0;
  int frames_built = 0;

  initial begin : frame_builder
    int head;
    int width;
    int rows;
    int gap;
    int blank;
    int flat_stripes;
    seed_process(3);
    forever begin
      wait (frame_request.size() >= 6);
      head = frame_request.pop_front();
      width = frame_request.pop_front();
      rows = frame_request.pop_front();
      gap = frame_request.pop_front();
      blank = frame_request.pop_front();
      flat_stripes = frame_request.pop_front();
      build_frame(head, width, rows, gap, blank, flat_stripes);
      frames_built++;
    end
  end

  task automatic queue_frame(input int head, input int width, input int rows, input int gap,
                             input int blank, input int flat_stripes);
    int ticket;
    frame_request.push_back(head);
    frame_request.push_back(width);
    frame_request.push_back(rows);
    frame_request.push_back(gap);
    frame_request.push_back(blank);
    frame_request.push_back(flat_stripes);
    frames_requested++;
    ticket = frames_requested;
    wait (frames_built >= ticket);
  endtask

  function automatic void queue_idle(input int head, input int count);
    repeat (count) stream[head].push_back(IDLE);
  endfunction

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
    // Hold the design's assertions off until the reset has acted, because
    // from a random start they watch enables that only the reset defines
    $assertoff;
    rst_n = 0;
    cfg_rst_n = 0;
    foreach (band_mirror[b]) band_mirror[b] = 0;
    band_rows_mirror = 48;
    repeat (12) @(negedge clk);
    $asserton;
    check_buses = 1;
    repeat (6) @(negedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(20);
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
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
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
    band_rows_mirror = 48;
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
    band_rows_mirror = 48;
    foreach (band_mirror[b]) band_mirror[b] = 0;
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
      band_mirror[6] = data;
      check_register(ADDRESS_ID);
    end

    // Traffic still decodes
    note("traffic still decodes");
    select(0, 0);
    set_band(0, 256, 300);
    queue_frame(0, 64, 6, 8, 4, 2);
    drain();
  endtask

  // Watchdog
  initial begin
    #(4ms);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_process(0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    start_up();
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "spans": test_spans();
      "limits": test_limits();
      "passthrough": test_passthrough();
      "resets": test_resets();
      "transfers": test_transfers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
