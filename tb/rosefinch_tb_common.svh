// Rosefinch testbench common code

// The including bench sets ROW_LENGTH before this point, and a row bench ROSEFINCH_ROW_BENCH too. The bench places
// its design after this point, and a block bench names its tests in run_test.

// Block or row
`ifdef ROSEFINCH_ROW_BENCH
localparam int INSTANCES = 4;
localparam realtime CFG_CLOCK_START = 11.9;
localparam bit UNEVEN_FRAMES = 1;
`else
localparam int INSTANCES = 1;
localparam realtime CFG_CLOCK_START = 7.3;
localparam bit UNEVEN_FRAMES = 0;
`endif

// Product
localparam int WINDOW_W = 6;
localparam int LB_BANKS = ROW_LENGTH / 1024;

// clk edges from the one that performs the START write to the one that sets DONE: 3 entry cycles, 24 operations a
// word in LB and PEND0 and 20 in the others, and 9 to drain. T is 44,044 with one LB bank and 56,332 with two.
localparam int TEST_CYCLES = 3 + 24 * 512 * LB_BANKS + 20 * 256 * 5 + 24 * 256 + 9;

// Memories by code, LB1 (code 7) only with two LB banks
localparam string MEMORY_NAME[8] = '{LB_BANKS > 1 ? "LB0" : "LB", "REF0", "REF1", "REF2", "REF3", "PEND0", "PEND1",
                                     LB_BANKS > 1 ? "LB1" : "none"};

// Bus and registers
localparam int IDLE = 1 << 23;
localparam bit [7:0] ADDRESS_ID = 8'h00;
localparam bit [7:0] ADDRESS_CTRL = 8'h01;
localparam bit [7:0] ADDRESS_SELECT = 8'h02;
localparam bit [7:0] ADDRESS_BAND_ROWS = 8'h03;
localparam bit [7:0] ADDRESS_STATUS = 8'h04;
localparam bit [7:0] ADDRESS_MBIST_CTRL = 8'h05;
localparam bit [7:0] ADDRESS_MBIST_STATUS = 8'h06;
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

// A stretch set between edges lengthens the next half period once
realtime cfg_stretch = 0.0;

initial begin
  realtime half;
  #(CFG_CLOCK_START);
  forever begin
    half = cfg_period / 2 + cfg_stretch;
    cfg_stretch = 0.0;
    #(half) cfg_clk = ~cfg_clk;
  end
end

// Ports of the design, one register port and eight scan chains for each instance
logic                      rst_n = 0;
logic                      cfg_rst_n = 0;
logic [91:0]               pix_in = 0;
logic [31:0]               res_in = 0;
logic [INSTANCES-1:0]      reg_req = 0;
logic [INSTANCES-1:0]      reg_we = 0;
logic [8*INSTANCES-1:0]    reg_addr = 0;
logic [32*INSTANCES-1:0]   reg_wdata = 0;
logic                      scan_en = 0;
logic                      scan_mode = 0;
logic [8*INSTANCES-1:0]    scan_in = 0;
wire  [91:0]               pix_out;
wire  [31:0]               res_out;
wire  [INSTANCES-1:0]      reg_ack;
wire  [32*INSTANCES-1:0]   reg_rdata;
wire  [8*INSTANCES-1:0]    scan_out;

// Common bench state
int unsigned seed = 1;
int          errors = 0;
longint      cycle = 0;
bit          check_buses = 0;
logic [23:0] stream[4][$];
int          frame_starts_sent[4];
bit [31:0]   band_mirror[INSTANCES][16];
int          band_rows_mirror[INSTANCES] = '{default: 48};
int          gap_after[int];
int          stripe_count = 4;

// Frames that narrow from row y on to row_width_from[y] pixels, and orders forced on segments of 32 columns
int          row_width_from[int];
int          segment_order[int];

// Uneven frames: pixels early and late, strong and inverted speckle
int          early_percent = 0;
int          late_percent = 0;
int          strong_percent = 0;

// Watchdog, later for longer rows
localparam realtime WATCHDOG_TIME = 4ms * LB_BANKS;

initial begin
  #(WATCHDOG_TIME);
  fail("watchdog expired");
  $display("BENCH FAIL");
  $finish;
end

function automatic void note(input string message);
  $display("[cycle %0d] %s", cycle, message);
endfunction

// Seed each stimulus process from +seed, or from the seed of a later pass of the run
int unsigned pass_seed = 0;
int          seed_generation = 0;

function automatic void seed_process(input int unsigned stream_number);
  int unsigned value;
  process current;
  value = 1;
  void'($value$plusargs("seed=%d", value));
  if (pass_seed != 0) value = pass_seed;
  current = process::self();
  current.srandom(value * 8 + stream_number);

  // Also advance the generator, for simulators that share one generator between processes
  repeat (value * 13 + stream_number) void'($urandom);
endfunction

function automatic void fail(input string message);
  errors++;
  $error("%s", message);
endfunction

// Write a count with a thousands separator
function automatic string thousands(input int count);
  if (count < 1000) return $sformatf("%0d", count);
  return $sformatf("%0d,%03d", count / 1000, count % 1000);
endfunction

// Read the run's options, seed the main process and name the run
function automatic void open_run(input string title, inout string test_name);
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  seed_process(0);
  $display("%s %s, seed %0d, clk period %0.3f ns", title, test_name, seed, clk_period);
endfunction

// Release both resets after power-up
task automatic release_resets();
  // Hold the design's assertions off until the reset has acted, because
  // from a random start they watch enables that only the reset defines
  $assertoff;
  repeat (12) @(negedge clk);
  $asserton;
  check_buses = 1;
  repeat (6) @(negedge cfg_clk);
  rst_n = 1;
  cfg_rst_n = 1;
  wait_cycles(20);
endtask

task automatic finish_bench();
  if (errors == 0) $display("BENCH PASS");
  else $display("BENCH FAIL");
  $finish;
endtask

// Take the next pixel bus field of one head from its stream
function automatic logic [22:0] next_field(input int head);
  logic [23:0] entry;
  logic [22:0] field;
  entry = IDLE;
  if (stream[head].size() > 0) entry = stream[head].pop_front();
  if (entry[23]) begin
    field = 23'($urandom);
    field[20] = 0;
  end else begin
    field = entry[22:0];
    if (entry[22]) frame_starts_sent[head]++;
  end
  return field;
endfunction

// Check both buses against the words sent; returns 1 for a result word of the design in a free slot
function automatic bit bus_result(input logic [91:0] pix_sent, input logic [31:0] res_sent);
  if (pix_out !== pix_sent) begin
    fail($sformatf("cycle %0d: pix_out %h, expected %h", cycle, pix_out, pix_sent));
  end
  if (res_out === res_sent) return 0;
  if (res_sent[29] === 1'b0 && res_out[31:30] === res_sent[31:30] && res_out[29] === 1'b1) return 1;
  fail($sformatf("cycle %0d: res_out %h, expected %h", cycle, res_out, res_sent));
  return 0;
endfunction

// Register port drive
function automatic void drive_request(input int instance_index, input bit write, input bit [7:0] address,
                                      input bit [31:0] data);
  reg_we[instance_index] = write;
  reg_addr[8 * instance_index +: 8] = address;
  reg_wdata[32 * instance_index +: 32] = data;
  reg_req[instance_index] = 1;
endfunction

// Drop the request, scramble the other request fields and wait for the acknowledge to fall
task automatic end_request(input int instance_index, input string prefix, input bit [7:0] address);
  int waited;
  @(negedge cfg_clk);
  reg_req[instance_index] = 0;
  reg_we[instance_index] = 1'($urandom);
  reg_addr[8 * instance_index +: 8] = 8'($urandom);
  reg_wdata[32 * instance_index +: 32] = $urandom;
  waited = 0;
  do begin
    @(posedge cfg_clk);
    waited++;
  end while (reg_ack[instance_index] !== 1'b0 && waited < 400);
  if (waited >= 400) fail($sformatf("%sacknowledge stays high for address %h", prefix, address));
endtask

// Cycle helpers
task automatic pulse_compute_reset(input int length);
  @(negedge clk);
  rst_n = 0;
  repeat (length) @(negedge clk);
  rst_n = 1;
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic wait_streams();
  while (stream[0].size() > 0 || stream[1].size() > 0 || stream[2].size() > 0 || stream[3].size() > 0) begin
    @(posedge clk);
  end
  wait_cycles(20);
endtask

function automatic void queue_idle(input int head, input int count);
  repeat (count) stream[head].push_back(IDLE);
endfunction

// Carrier plus speckle, camera 2 shifted by one candidate's offset
function automatic int clamp_pixel(input int value);
  if (value < 0) return 0;
  if (value > 1023) return 1023;
  return value;
endfunction

function automatic void row_offsets(input int instance_index, input int row, output int offset[8]);
  int rows_per_band;
  int band_index;
  int accumulator;
  rows_per_band = band_rows_mirror[instance_index] == 0 ? 1 : band_rows_mirror[instance_index];
  band_index = row / rows_per_band;
  if (band_index > 15) band_index = 15;
  accumulator = int'(band_mirror[instance_index][band_index][15:0]) + 128;
  for (int k = 0; k < 8; k++) begin
    if (k > 0) accumulator += int'(band_mirror[instance_index][band_index][31:16]);
    offset[k] = accumulator >> 8;
  end
endfunction

// Camera 2 at column x shows camera 1 at column x - disparity, so that the disparity of a candidate wins.
// Without UNEVEN_FRAMES the pixels keep their gap and each row ends in its blank, and no extra numbers are drawn.
function automatic void build_frame(input int head, input int instance_index, input int width, input int rows,
                                   input int gap, input int blank, input int flat_stripes);
  int speckle[];
  int order_of_segment[];
  int kind_of_segment[];
  int stripe_start[4];
  int stripe_end[4];
  int offset[8];
  int disparity;
  int amplitude;
  int shift;
  int value1;
  int value2;
  int source;
  int scale;
  int carrier;
  int pause;
  int index;
  int arrival;
  int issue;
  int row_width;
  bit [22:0] field;
  speckle = new[width + 1024];
  order_of_segment = new[width / 32 + 1];
  kind_of_segment = new[width / 32 + 1];
  foreach (order_of_segment[s]) begin
    order_of_segment[s] = $urandom_range(7, 0);
    kind_of_segment[s] = 0;
    if (UNEVEN_FRAMES && int'($urandom_range(99, 0)) < strong_percent) kind_of_segment[s] = $urandom_range(2, 1);
  end
  foreach (segment_order[s]) if (s < order_of_segment.size()) order_of_segment[s] = segment_order[s];
  amplitude = $urandom_range(24, 0);

  // Choose stripes: both flat, camera 1 flat, camera 2 flat, full contrast
  for (int s = 0; s < stripe_count; s++) begin
    stripe_start[s] = -1;
    stripe_end[s] = -1;
    if (s < flat_stripes && width >= 48) begin
      stripe_start[s] = $urandom_range(width - 24, 0);
      stripe_end[s] = stripe_start[s] + $urandom_range(40, 14);
    end
  end

  arrival = 0;
  issue = 0;
  row_width = width;
  for (int y = 0; y < rows; y++) begin
    if (row_width_from.exists(y)) row_width = row_width_from[y];
    row_offsets(instance_index, y, offset);
    foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
    shift = $urandom_range(7, 0);
    for (int x = 0; x < row_width; x++) begin
      disparity = offset[order_of_segment[x / 32]];
      if (disparity > 253 || disparity > x + 512) disparity = 0;
      carrier = amplitude * CARRIER[(x + shift) % 8] / 181;
      scale = kind_of_segment[x / 32] == 0 ? 1 : 8;
      value1 = 512 + carrier + scale * speckle[x + 512];
      source = x - disparity;
      scale = source >= 0 && kind_of_segment[source / 32] != 0 ? 8 : 1;
      value2 = 512 + carrier + scale * speckle[x + 512 - disparity] + $urandom_range(4, 0) - 2;
      if (kind_of_segment[x / 32] == 2) value2 = 1024 - value2;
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

      // Track the latest issue. A frame start may wait behind a buffered pixel or a flush.
      if (x == 0 && y == 0) issue = arrival + 8;
      else if (issue + 8 > arrival) issue = issue + 8;
      else issue = arrival;

      // Pause before the next pixel, never early into a full buffer unless gap_after asks for it
      index = y * width + x;
      if (gap_after.exists(index)) begin
        pause = gap_after[index];
      end else begin
        pause = gap;
        if (UNEVEN_FRAMES) begin
          if (x == row_width - 1) pause += blank;
          if (int'($urandom_range(99, 0)) < early_percent) pause = 8 - $urandom_range(4, 1);
          else if (int'($urandom_range(99, 0)) < late_percent) pause += $urandom_range(7, 1);
          if (arrival + pause < issue) pause = issue - arrival;
          if (pause < 1) pause = 1;
        end
      end
      repeat (pause - 1) stream[head].push_back(IDLE);
      arrival += pause;
    end
    if (!UNEVEN_FRAMES) repeat (blank) stream[head].push_back(IDLE);
  end
endfunction

// Frame requests, built by the single builder process of the bench
int frame_request[$];
int frames_requested = 0;
int frames_built = 0;

function automatic int request_frame(input int head, input int instance_index, input int width, input int rows,
                                     input int gap, input int blank, input int flat_stripes);
  frame_request.push_back(head);
  frame_request.push_back(instance_index);
  frame_request.push_back(width);
  frame_request.push_back(rows);
  frame_request.push_back(gap);
  frame_request.push_back(blank);
  frame_request.push_back(flat_stripes);
  frames_requested++;
  return frames_requested;
endfunction

function automatic void build_requested_frame();
  int head;
  int instance_index;
  int width;
  int rows;
  int gap;
  int blank;
  int flat_stripes;
  head = frame_request.pop_front();
  instance_index = frame_request.pop_front();
  width = frame_request.pop_front();
  rows = frame_request.pop_front();
  gap = frame_request.pop_front();
  blank = frame_request.pop_front();
  flat_stripes = frame_request.pop_front();
  build_frame(head, instance_index, width, rows, gap, blank, flat_stripes);
  frames_built++;
endfunction

// MBIST_STATUS of a test that fails at one place
function automatic bit [31:0] failure_status(input int memory, input int address, input int bit_index);
  return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 4'b0010};
endfunction

`ifdef ROSEFINCH_ROW_BENCH

// Row of four blocks

// Memory that each instance self-checks in the memory test, none for -1: REF2, or LB1 where there is one, in
// instance 1 and PEND1 in instance 3
localparam int CHECKED_MEMORY[4] = '{-1, LB_BANKS > 1 ? 7 : 3, -1, 6};

// Instance i sees the pixel bus 3 i cycles late
logic [91:0] pix_delay[12];

always @(posedge clk) begin
  pix_delay[0] <= pix_in;
  for (int k = 1; k < 12; k++) pix_delay[k] <= pix_delay[k - 1];
end

// Models, each seeing the pixel bus as its instance does
rosefinch_model #(.ROW_LENGTH(ROW_LENGTH)) model0 (.clk(clk), .rst_n(rst_n), .pix_in(pix_in));
rosefinch_model #(.ROW_LENGTH(ROW_LENGTH)) model1 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[2]));
rosefinch_model #(.ROW_LENGTH(ROW_LENGTH)) model2 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[5]));
rosefinch_model #(.ROW_LENGTH(ROW_LENGTH)) model3 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[8]));

// Loop bounds kept in variables, so that the simulator does not unroll whole test steps
int          instance_count = 4;
int          band_count = 16;
int          map_size = 23;
int          row_frames = 2;
int          traffic_frames = 3;
int          round_count = 2;
int          phase_count = 8;

// Bench state
string       test_name = "row";
int          results_checked[4];
int          results_skipped[4];
bit          allow_skips[4];
logic [31:0] dut_results[4][$];
int          foreign_percent = 10;
bit [1:0]    slot_of_instance[4] = '{2'd3, 2'd2, 2'd0, 2'd1};

// Result bus load: bursts of valid words in each slot, or a slot held full
int          burst_percent = 0;
int          burst_longest = 5;
int          burst_left[4];
int          rest_left[4];
bit          hold_slot[4];
bit          garbage = 0;

// Sources
initial begin
  logic [31:0] word;
  bit [1:0] slot;
  bit blocked;
  seed_process(1);
  forever begin
    @(negedge clk);
    for (int h = 0; h < instance_count; h++) pix_in[23 * h +: 23] = next_field(h);

    // Pick the next word of the result bus
    word = 0;
    slot = res_in[31:30] + 2'd1;
    word[31:30] = slot;
    blocked = 0;
    if (hold_slot[slot]) begin
      blocked = 1;
    end else if (burst_left[slot] > 0) begin
      blocked = 1;
      burst_left[slot]--;
    end else if (rest_left[slot] > 0) begin
      rest_left[slot]--;
    end else if (burst_percent > 0 && int'($urandom_range(99, 0)) < burst_percent) begin
      blocked = 1;
      burst_left[slot] = $urandom_range(burst_longest - 1, 0);
      rest_left[slot] = 12;
    end else if (int'($urandom_range(99, 0)) < foreign_percent) begin
      blocked = 1;
    end
    if (blocked) begin
      word[29:0] = 30'($urandom);
      word[29] = 1;
    end else if (garbage && $urandom_range(3, 0) == 0) begin
      word[28:0] = 29'($urandom);
    end
    res_in = word;
  end
end

// Both buses cross the row in 12 cycles
logic [91:0] pix_history[12];
logic [31:0] res_history[12];

// A memory test bars the result words of its instance from the second edge after its start until the model's
// first result after it. A word of instance i reaches res_out 3 (3 - i) cycles after it leaves the instance.
bit          results_barred[4];
longint      results_barred_from[4];
int          results_at_bar[4];
longint      last_result_cycle[4] = '{default: -1};

always @(posedge clk) begin
  cycle++;
  if (check_buses && bus_result(pix_history[11], res_history[11])) begin
    for (int i = 0; i < instance_count; i++) begin
      if (results_barred[i] && slot_of_instance[i] == res_out[31:30] && cycle >= results_barred_from[i]) begin
        fail($sformatf("cycle %0d: instance %0d wrote result word %h during its memory test or the warm-up after it",
                       cycle, i, res_out));
      end
    end
    last_result_cycle[res_out[31:30]] = cycle;
    dut_results[res_out[31:30]].push_back(res_out);
  end
  for (int i = 0; i < instance_count; i++) begin
    if (results_barred[i] && model_results(i) != results_at_bar[i]) begin
      results_barred[i] = 0;
      note($sformatf("instance %0d: first result after its memory test", i));
    end
  end
  for (int k = 11; k > 0; k--) begin
    pix_history[k] <= pix_history[k - 1];
    res_history[k] <= res_history[k - 1];
  end
  pix_history[0] <= pix_in;
  res_history[0] <= res_in;
  for (int i = 0; i < instance_count; i++) compare_results(i);
end

// Model access by instance
function automatic int expected_count(input int instance_index);
  case (instance_index)
    0: return model0.expected.size();
    1: return model1.expected.size();
    2: return model2.expected.size();
    default: return model3.expected.size();
  endcase
endfunction

function automatic logic [31:0] next_expected(input int instance_index);
  case (instance_index)
    0: return model0.expected[0];
    1: return model1.expected[0];
    2: return model2.expected[0];
    default: return model3.expected[0];
  endcase
endfunction

function automatic logic [31:0] pop_expected(input int instance_index, output int row, output int column);
  case (instance_index)
    0: begin
      row = model0.expected_row.pop_front();
      column = model0.expected_column.pop_front();
      void'(model0.expected_position.pop_front());
      return model0.expected.pop_front();
    end
    1: begin
      row = model1.expected_row.pop_front();
      column = model1.expected_column.pop_front();
      void'(model1.expected_position.pop_front());
      return model1.expected.pop_front();
    end
    2: begin
      row = model2.expected_row.pop_front();
      column = model2.expected_column.pop_front();
      void'(model2.expected_position.pop_front());
      return model2.expected.pop_front();
    end
    default: begin
      row = model3.expected_row.pop_front();
      column = model3.expected_column.pop_front();
      void'(model3.expected_position.pop_front());
      return model3.expected.pop_front();
    end
  endcase
endfunction

function automatic void forget_expected();
  model0.forget_expected();
  model1.forget_expected();
  model2.forget_expected();
  model3.forget_expected();
endfunction

function automatic void model_write(input int instance_index, input bit [7:0] address, input bit [31:0] data);
  case (instance_index)
    0: model0.write_register(address, data);
    1: model1.write_register(address, data);
    2: model2.write_register(address, data);
    default: model3.write_register(address, data);
  endcase
endfunction

// A read performed at a known edge sees MBIST_STATUS as it was after the edge before
function automatic bit [31:0] model_read(input int instance_index, input bit [7:0] address,
                                         input longint performed = -1);
  case (instance_index)
    0: return model0.read_register(address, performed);
    1: return model1.read_register(address, performed);
    2: return model2.read_register(address, performed);
    default: return model3.read_register(address, performed);
  endcase
endfunction

// Every model counts the same clk edges from power-up
function automatic longint model_edges();
  return model0.edges;
endfunction

function automatic void model_schedule_control(input int instance_index, input longint performed,
                                               input bit [31:0] data);
  case (instance_index)
    0: model0.schedule_control(performed, data);
    1: model1.schedule_control(performed, data);
    2: model2.schedule_control(performed, data);
    default: model3.schedule_control(performed, data);
  endcase
endfunction

function automatic void set_test_cycles(input int count);
  model0.test_cycles = count;
  model1.test_cycles = count;
  model2.test_cycles = count;
  model3.test_cycles = count;
endfunction

// Set the model's DROP, which is taken from the block while drops are allowed
function automatic void model_set_drop(input int instance_index, input bit value);
  case (instance_index)
    0: model0.drop = value;
    1: model1.drop = value;
    2: model2.drop = value;
    default: model3.drop = value;
  endcase
endfunction

function automatic int model_dropped(input int instance_index);
  case (instance_index)
    0: return model0.pixels_dropped;
    1: return model1.pixels_dropped;
    2: return model2.pixels_dropped;
    default: return model3.pixels_dropped;
  endcase
endfunction

function automatic int model_results(input int instance_index);
  case (instance_index)
    0: return model0.results_made;
    1: return model1.results_made;
    2: return model2.results_made;
    default: return model3.results_made;
  endcase
endfunction

function automatic int model_pixels(input int instance_index);
  case (instance_index)
    0: return model0.pixels_issued;
    1: return model1.pixels_issued;
    2: return model2.pixels_issued;
    default: return model3.pixels_issued;
  endcase
endfunction

function automatic int model_positions(input int instance_index);
  case (instance_index)
    0: return model0.positions_issued;
    1: return model1.positions_issued;
    2: return model2.positions_issued;
    default: return model3.positions_issued;
  endcase
endfunction

function automatic int model_empty(input int instance_index);
  case (instance_index)
    0: return model0.empty_issued;
    1: return model1.empty_issued;
    2: return model2.empty_issued;
    default: return model3.empty_issued;
  endcase
endfunction

function automatic int model_unspecified();
  return model0.unspecified_hits + model1.unspecified_hits + model2.unspecified_hits + model3.unspecified_hits;
endfunction

function automatic int model_matched();
  return model0.matched_results + model1.matched_results + model2.matched_results + model3.matched_results;
endfunction

function automatic int model_buffered();
  return model0.frame_starts_buffered + model1.frame_starts_buffered + model2.frame_starts_buffered +
         model3.frame_starts_buffered;
endfunction

// Compare one instance's results in order, each in the slot that the model gives it
function automatic void compare_results(input int instance_index);
  logic [31:0] got;
  logic [31:0] want;
  int row;
  int column;
  bit [1:0] slot;
  while (expected_count(instance_index) > 0) begin
    want = next_expected(instance_index);
    slot = want[31:30];
    if (dut_results[slot].size() == 0) break;
    got = dut_results[slot].pop_front();
    want = pop_expected(instance_index, row, column);
    while (allow_skips[instance_index] && got !== want && expected_count(instance_index) > 0) begin
      results_skipped[instance_index]++;
      want = pop_expected(instance_index, row, column);
    end
    if (got !== want) begin
      fail($sformatf("cycle %0d: instance %0d result %0d (row %0d, column %0d) is %h, expected %h",
                     cycle, instance_index, results_checked[instance_index], row, column, got, want));
    end
    results_checked[instance_index]++;
  end
endfunction

// Register ports, one server for each instance working through its own queue
bit          call_write[4][$];
bit [7:0]    call_address[4][$];
bit [31:0]   call_data[4][$];
bit          call_raw[4][$];
int          calls_posted[4];
int          calls_done[4];
bit [31:0]   call_result[4];
longint      call_edge[4];
int          requests[4];

// Outcome of each raw access, in order, and transfers that a bridge reset cut
bit          raw_acknowledged[4][$];
bit [31:0]   raw_read_data[4][$];
realtime     raw_request_time[4][$];
realtime     raw_acknowledge_time[4][$];
int          transfers_abandoned[4];

task automatic serve(input int instance_index);
  bit write;
  bit [7:0] address;
  bit [31:0] data;
  bit raw;
  bit [31:0] read_data;
  bit [31:0] want;
  int waited;
  realtime request_time;
  realtime acknowledge_time;
  longint performed;
  forever begin
    while (call_address[instance_index].size() == 0) @(posedge cfg_clk);
    write = call_write[instance_index].pop_front();
    address = call_address[instance_index].pop_front();
    data = call_data[instance_index].pop_front();
    raw = call_raw[instance_index].pop_front();
    @(negedge cfg_clk);

    // Keep the request low while the bridge reset is asserted
    while (cfg_rst_n !== 1'b1) @(negedge cfg_clk);
    drive_request(instance_index, write, address, data);
    request_time = $realtime;
    requests[instance_index]++;
    waited = 0;
    performed = -1;
    do begin
      @(posedge cfg_clk);

      // The edge that samples the request has it performed at the third clk edge after it
      if (waited == 0) begin
        performed = model_edges() + 3;
        if (write && !raw && address == ADDRESS_MBIST_CTRL) model_schedule_control(instance_index, performed, data);
      end
      waited++;
    end while (reg_ack[instance_index] !== 1'b1 && cfg_rst_n === 1'b1 && waited < 400);

    // A bridge reset abandons the transfer, and the driver of the reset has dropped the request.
    // The acknowledge monitor counts no rise while the reset is low, so the request is not counted either.
    if (cfg_rst_n !== 1'b1) begin
      requests[instance_index]--;
      transfers_abandoned[instance_index]++;
      if (raw) begin
        raw_acknowledged[instance_index].push_back(0);
        raw_read_data[instance_index].push_back(0);
        raw_request_time[instance_index].push_back(request_time);
        raw_acknowledge_time[instance_index].push_back($realtime);
      end
      calls_done[instance_index]++;
      continue;
    end
    if (waited >= 400) fail($sformatf("instance %0d: no acknowledge for address %h", instance_index, address));
    read_data = reg_rdata[32 * instance_index +: 32];
    acknowledge_time = $realtime;
    end_request(instance_index, $sformatf("instance %0d: ", instance_index), address);
    call_result[instance_index] = read_data;
    call_edge[instance_index] = performed;
    if (raw) begin
      raw_acknowledged[instance_index].push_back(1);
      raw_read_data[instance_index].push_back(read_data);
      raw_request_time[instance_index].push_back(request_time);
      raw_acknowledge_time[instance_index].push_back(acknowledge_time);
    end else begin
      if (write) begin
        if (read_data !== 0) fail($sformatf("instance %0d: write of %h returned %h", instance_index, address,
                                            read_data));
        model_write(instance_index, address, data);
      end else begin
        if (allow_skips[instance_index] && address == ADDRESS_STATUS) model_set_drop(instance_index, read_data[1]);
        want = model_read(instance_index, address, performed);
        if (read_data !== want) fail($sformatf("instance %0d: register %h reads %h, expected %h", instance_index,
                                               address, read_data, want));
      end
    end
    calls_done[instance_index]++;
  end
endtask

initial begin
  seed_process(4);
  serve(0);
end

initial begin
  seed_process(5);
  serve(1);
end

initial begin
  seed_process(6);
  serve(2);
end

initial begin
  seed_process(7);
  serve(3);
end

// Post an access without waiting for it
function automatic void post(input int instance_index, input bit write, input bit [7:0] address,
                             input bit [31:0] data, input bit raw = 0);
  call_write[instance_index].push_back(write);
  call_address[instance_index].push_back(address);
  call_data[instance_index].push_back(data);
  call_raw[instance_index].push_back(raw);
  calls_posted[instance_index]++;
  if (write && address >= ADDRESS_BAND && address < ADDRESS_BAND + 16) begin
    band_mirror[instance_index][address[3:0]] = data;
  end
  if (write && address == ADDRESS_BAND_ROWS) band_rows_mirror[instance_index] = int'(data[9:0]);
endfunction

task automatic wait_accesses();
  while (calls_done[0] != calls_posted[0] || calls_done[1] != calls_posted[1] ||
         calls_done[2] != calls_posted[2] || calls_done[3] != calls_posted[3]) begin
    @(posedge clk);
  end
endtask

task automatic write_register(input int instance_index, input bit [7:0] address, input bit [31:0] data);
  post(instance_index, 1, address, data);
  while (calls_done[instance_index] != calls_posted[instance_index]) @(posedge clk);
endtask

task automatic check_register(input int instance_index, input bit [7:0] address);
  post(instance_index, 0, address, 0);
  while (calls_done[instance_index] != calls_posted[instance_index]) @(posedge clk);
endtask

function automatic void post_map(input int instance_index);
  for (int address = 0; address < map_size; address++) begin
    post(instance_index, 0, address <= 6 ? 8'(address) : ADDRESS_BAND + 8'(address - 7), 0);
  end
endfunction

function automatic void post_band(input int instance_index, input int index, input int offset, input int period);
  post(instance_index, 1, ADDRESS_BAND + 8'(index), {16'(period), 16'(offset)});
endfunction

function automatic void post_select(input int instance_index, input int head, input int slot);
  post(instance_index, 1, ADDRESS_SELECT, {26'd0, 2'(slot), 2'd0, 2'(head)});
endfunction

// Acknowledge monitor: one rise for each request, never withdrawn, low in bridge reset
bit [3:0]    previous_ack;
bit [127:0]  previous_rdata;
bit          previous_cfg_rst_n;
int          cfg_reset_cycles = 0;
int          ack_rises[4];

always @(posedge cfg_clk) begin
  cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
  for (int i = 0; i < instance_count; i++) begin
    if (cfg_reset_cycles > 3 && reg_ack[i] !== 1'b0) fail($sformatf("instance %0d: reg_ack not low in bridge reset", i));
    if (cfg_rst_n) begin
      if (reg_ack[i] === 1'b1 && !previous_ack[i]) begin
        ack_rises[i]++;
        if (!reg_req[i]) fail($sformatf("instance %0d: reg_ack rose without a request", i));
      end
      if (reg_ack[i] === 1'b0 && previous_ack[i] && reg_req[i]) fail($sformatf("instance %0d: reg_ack withdrawn", i));
      if (reg_ack[i] !== 1'b0 && reg_ack[i] !== 1'b1) fail($sformatf("instance %0d: reg_ack unknown", i));
    end
    previous_ack[i] = reg_ack[i] === 1'b1;
  end
end

// Read data may change only at the edge where reg_ack rises, judged half a period later
bit [3:0] sampled_ack;

always @(negedge cfg_clk) begin
  for (int i = 0; i < instance_count; i++) begin
    if (cfg_rst_n && previous_cfg_rst_n && reg_rdata[32 * i +: 32] !== previous_rdata[32 * i +: 32] &&
        !(reg_ack[i] === 1'b1 && !sampled_ack[i])) begin
      fail($sformatf("instance %0d: reg_rdata changed to %h without a rising reg_ack", i, reg_rdata[32 * i +: 32]));
    end
    sampled_ack[i] = reg_ack[i] === 1'b1;
  end
  previous_rdata = reg_rdata;
  previous_cfg_rst_n = cfg_rst_n;
end

// Set up one instance: its head, its slot, its bands
task automatic configure(input int instance_index);
  write_register(instance_index, 8'h02, {26'd0, slot_of_instance[instance_index], 2'd0, 2'(instance_index)});
  write_register(instance_index, 8'h03, 32'(2 + instance_index));
  write_register(instance_index, 8'h10, {16'(256 + 128 * instance_index), 16'(64 * instance_index)});
  write_register(instance_index, 8'h11, {16'(900), 16'(300)});
  check_register(instance_index, 8'h02);
  check_register(instance_index, 8'h00);
endtask

// Carrier plus speckle, camera 2 shifted by a few columns
task automatic queue_frame(input int head, input int width, input int rows, input int gap, input int blank);
  int speckle[];
  int shift;
  int disparity;
  int value1;
  int value2;
  bit [22:0] field;
  speckle = new[width + 64];
  disparity = $urandom_range(12, 0);
  for (int y = 0; y < rows; y++) begin
    foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
    shift = $urandom_range(7, 0);
    for (int x = 0; x < width; x++) begin
      value1 = 512 + 16 * CARRIER[(x + shift) % 8] / 181 + speckle[x + 32];
      value2 = 512 + 16 * CARRIER[(x + shift) % 8] / 181 + speckle[x + 32 - disparity] + $urandom_range(2, 0) - 1;
      if (x >= width / 2 && x < width / 2 + 16) value2 = 100;
      field = 0;
      field[9:0] = 10'(value1);
      field[19:10] = 10'(value2);
      field[20] = 1;
      field[21] = x == 0;
      field[22] = x == 0 && y == 0;
      stream[head].push_back({1'b0, field});
      repeat (gap - 1) stream[head].push_back(IDLE);
    end
    repeat (blank) stream[head].push_back(IDLE);
  end
endtask

// Build frames in one process, so that the builder is elaborated once
initial begin : frame_builder
  seed_process(3);
  forever begin
    while (frame_request.size() < 7) @(negedge clk);
    build_requested_frame();
  end
end

task automatic queue_built_frame(input int head, input int instance_index, input int width, input int rows,
                                 input int gap, input int blank, input int flat_stripes);
  int ticket;
  ticket = request_frame(head, instance_index, width, rows, gap, blank, flat_stripes);
  while (frames_built < ticket) @(posedge clk);
endtask

// Flush every instance, then wait until every pending result has left
task automatic drain();
  int waited;
  wait_streams();
  for (int i = 0; i < instance_count; i++) post(i, 1, ADDRESS_CTRL, 1);
  wait_accesses();
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  wait_cycles(257 * 8 + 100);
  waited = 0;
  while ((expected_count(0) > 0 || expected_count(1) > 0 || expected_count(2) > 0 || expected_count(3) > 0) &&
         waited < 2000) begin
    @(posedge clk);
    waited++;
  end
  wait_cycles(20);
  wait_accesses();
  for (int i = 0; i < instance_count; i++) begin
    if (expected_count(i) > 0) begin
      fail($sformatf("instance %0d: %0d expected results never came, next %h", i, expected_count(i),
                     next_expected(i)));
    end
    post(i, 0, ADDRESS_STATUS, 0);
  end
  forget_expected();
  for (int s = 0; s < instance_count; s++) begin
    if (dut_results[s].size() > 0) begin
      fail($sformatf("slot %0d: %0d results that no model has, first %h", s, dut_results[s].size(),
                     dut_results[s][0]));
      dut_results[s].delete();
    end
  end
  wait_accesses();
  note($sformatf("drained, %0d %0d %0d %0d results checked", results_checked[0], results_checked[1],
                 results_checked[2], results_checked[3]));
endtask

// Match the results already on the bus after a compute reset; the rest are lost
task automatic settle_after_reset();
  wait_cycles(24);
  for (int i = 0; i < instance_count; i++) begin
    compare_results(i);
    band_rows_mirror[i] = 48;
    for (int b = 0; b < band_count; b++) band_mirror[i][b] = 0;
  end
  for (int s = 0; s < instance_count; s++) begin
    if (dut_results[s].size() > 0) fail($sformatf("slot %0d: %0d results the models lost at reset", s,
                                                  dut_results[s].size()));
    dut_results[s].delete();
  end
  forget_expected();
endtask

// Compute reset pulse, which loses queued and pending results and restores the registers
task automatic pulse_reset(input int length);
  pulse_compute_reset(length);
  settle_after_reset();
endtask

// Both resets, as at power-up
task automatic pulse_both_resets();
  @(negedge cfg_clk);
  rst_n = 0;
  cfg_rst_n = 0;
  repeat (6) @(negedge cfg_clk);
  rst_n = 1;
  cfg_rst_n = 1;
  wait_cycles(24);
  for (int i = 0; i < instance_count; i++) begin
    band_rows_mirror[i] = 48;
    for (int b = 0; b < band_count; b++) band_mirror[i][b] = 0;
  end
  for (int s = 0; s < instance_count; s++) dut_results[s].delete();
  forget_expected();
endtask

// Every instance on its own head and slot, with bands of its own
task automatic setup_bands(input int largest_offset);
  for (int i = 0; i < instance_count; i++) begin
    post(i, 1, ADDRESS_BAND_ROWS, $urandom_range(4, 0));
    for (int b = 0; b < band_count; b++) begin
      if ($urandom_range(7, 0) == 0) post_band(i, b, $urandom_range(2048, 0), $urandom_range(255, 0));
      else post_band(i, b, $urandom_range(1024, 0), $urandom_range(largest_offset * 256 / 7, 128));
    end
  end
  wait_accesses();
endtask

// Mixed frames on every head
task automatic test_row();
  for (int i = 0; i < instance_count; i++) configure(i);
  note("instances configured");

  // Every head sends frames of its own
  for (int h = 0; h < instance_count; h++) begin
    repeat (5 * h + 3) stream[h].push_back(IDLE);
    for (int frame = 0; frame < row_frames; frame++) queue_frame(h, 40 + 4 * h, 6, 8 + (h % 2), 6 + h);
  end
  wait_streams();
  note("frames sent");

  // Flush every instance and wait for the results
  foreign_percent = 0;
  for (int i = 0; i < instance_count; i++) write_register(i, 8'h01, 1);
  repeat (257 * 8 + 300) @(posedge clk);
  for (int i = 0; i < instance_count; i++) begin
    if (expected_count(i) > 0) fail($sformatf("instance %0d: %0d expected results never came", i, expected_count(i)));
    if (dut_results[slot_of_instance[i]].size() > 0) fail($sformatf("instance %0d: %0d results the model does not have",
                                                                   i, dut_results[slot_of_instance[i]].size()));
    check_register(i, 8'h04);
    $display("instance %0d: %0d results checked", i, results_checked[i]);
  end
endtask

// Uneven pixel timing, slot bursts, strong and flat regions, flushes into new frames
task automatic test_traffic();
  int rows;
  note("every instance on its own head, slot and bands");
  for (int i = 0; i < instance_count; i++) post_select(i, i, slot_of_instance[i]);
  setup_bands(40);
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  note("pixels early and late, bursts of valid words in every slot");
  foreign_percent = 0;
  burst_percent = 25;
  burst_longest = 5;
  garbage = 1;
  early_percent = 20;
  late_percent = 15;
  strong_percent = 40;
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 7 * h + 1);
    for (int frame = 0; frame < traffic_frames; frame++) begin
      queue_built_frame(h, h, 40 + 8 * h + $urandom_range(16, 0), $urandom_range(9, 6), 8 + $urandom_range(1, 0),
                  $urandom_range(20, 0), 2);
    end
  end

  // Read every status while the frames run, away from the first frame starts
  wait_cycles(400);
  while (stream[0].size() > 0 || stream[3].size() > 0) begin
    for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
    wait_accesses();
    wait_cycles(400);
  end
  drain();
  for (int i = 0; i < instance_count; i++) if (results_checked[i] < 500) fail($sformatf("instance %0d: too few results", i));

  note("slots rotated, one row a band, repeated offsets");
  for (int i = 0; i < instance_count; i++) begin
    slot_of_instance[i] = slot_of_instance[i] + 2'd1;
    post_select(i, i, slot_of_instance[i]);
    post(i, 1, ADDRESS_BAND_ROWS, i);
    for (int b = 0; b < band_count; b++) post_band(i, b, $urandom_range(768, 0), b % 4 == 0 ? 0 : $urandom_range(640, 0));
  end
  wait_accesses();
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 3 * h + 1);
    rows = $urandom_range(18, 14);
    queue_built_frame(h, h, 32 + 4 * h, rows, 8, $urandom_range(6, 0), 1);
  end
  wait_streams();

  note("flush after a frame, the next frame start ends it");
  for (int i = 0; i < instance_count; i++) post(i, 1, ADDRESS_CTRL, 1);
  wait_accesses();
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  wait_accesses();
  wait_cycles(200);
  setup_bands(60);
  for (int h = 0; h < instance_count; h++) begin
    queue_built_frame(h, h, 48 + 8 * h, 7, 8, 5, 2);
    queue_built_frame(h, h, 48 + 8 * h, 5, 8, 5, 2);
  end
  wait_streams();
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  drain();
endtask

// Registers, overrun, long rows, dropped results, no candidates and idle flushes
task automatic test_limits();
  bit [31:0] pattern;
  int dropped_before[4];
  int results_before;
  note("register values out of range on every instance");
  for (int i = 0; i < instance_count; i++) begin
    post(i, 0, ADDRESS_ID, 0);
    post(i, 1, ADDRESS_ID, 32'hffff_ffff);
    post(i, 0, ADDRESS_ID, 0);
    post(i, 1, ADDRESS_SELECT, 32'hffff_ffcc);
    post(i, 0, ADDRESS_SELECT, 0);
    post(i, 1, ADDRESS_BAND_ROWS, 32'hffff_ffff);
    post(i, 0, ADDRESS_BAND_ROWS, 0);
    post(i, 1, ADDRESS_STATUS, 32'hffff_ffff);
    post(i, 0, ADDRESS_STATUS, 0);
    post(i, 0, ADDRESS_CTRL, 0);
    for (int b = 0; b < band_count; b++) post_band(i, b, $urandom, $urandom);
    post_map(i);
  end
  wait_accesses();

  note("writes to every unmapped address leave the map unchanged, and read 0");
  for (int i = 0; i < instance_count; i++) begin
    for (int address = ADDRESS_MBIST_STATUS + 1; address < 256; address++) begin
      if (address < ADDRESS_BAND || address >= ADDRESS_BAND + 16) begin
        pattern = {8'(address), ~8'(address), 8'(address) ^ 8'(16 * i), ~8'(address) ^ 8'h3c};
        post(i, 1, 8'(address), (address + i) % 2 == 0 ? pattern : ~pattern);
      end
    end
    post_map(i);
    for (int address = ADDRESS_MBIST_STATUS + 1; address < 256; address++) begin
      if (address < ADDRESS_BAND || address >= ADDRESS_BAND + 16) post(i, 0, 8'(address), 0);
    end
  end
  wait_accesses();

  note("one early pixel is buffered, two in a row overrun in the last row");
  for (int i = 0; i < instance_count; i++) begin
    post_select(i, i, slot_of_instance[i]);
    post(i, 1, ADDRESS_BAND_ROWS, 4);
    post_band(i, 0, 128, 512 + 64 * i);
    post_band(i, 1, 64 * i, 200);
    dropped_before[i] = model_dropped(i);
  end
  wait_accesses();
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 5 * h);
    gap_after[2 * 64 + 10 + h] = 4;
    gap_after[2 * 64 + 30] = 4;
    gap_after[2 * 64 + 31] = 4;
    queue_built_frame(h, h, 64, 3, 8, 0, 0);
    gap_after.delete();
    gap_after[5 * 64 + 20 + 3 * h] = 4;
    gap_after[5 * 64 + 21 + 3 * h] = 2;
    queue_built_frame(h, h, 64, 6, 8, 0, 1);
    gap_after.delete();
  end
  wait_streams();
  for (int i = 0; i < instance_count; i++) begin
    if (model_dropped(i) == dropped_before[i]) fail($sformatf("instance %0d: the stimulus dropped no pixel", i));
    post(i, 0, ADDRESS_STATUS, 0);
    post(i, 1, ADDRESS_STATUS, 1);
    post(i, 0, ADDRESS_STATUS, 0);
  end
  wait_accesses();

  note($sformatf("a row longer than %s pixels", thousands(ROW_LENGTH)));
  for (int i = 0; i < instance_count; i++) post_band(i, 0, 1280 * i, 700);
  wait_accesses();
  for (int h = 0; h < instance_count; h++) queue_built_frame(h, h, ROW_LENGTH + 6, 1, 8, 0, 2);
  wait_streams();
  for (int i = 0; i < instance_count; i++) begin
    post(i, 0, ADDRESS_STATUS, 0);
    post(i, 1, ADDRESS_STATUS, 4);
    post(i, 0, ADDRESS_STATUS, 0);
  end
  wait_accesses();

  note("d0 = 255.5 scores nothing");
  for (int i = 0; i < instance_count; i++) post_band(i, 0, 256 * 255 + 128, 64 * i);
  wait_accesses();
  for (int h = 0; h < instance_count; h++) queue_built_frame(h, h, 40, 2, 8, 3, 0);
  wait_streams();

  note("results dropped while every slot is held full");
  for (int i = 0; i < instance_count; i++) begin
    post(i, 1, ADDRESS_BAND_ROWS, 2);
    post_band(i, 0, 256, 512);
    post_band(i, 1, 0, 300);
  end
  wait_accesses();
  for (int h = 0; h < instance_count; h++) begin
    queue_built_frame(h, h, 40, 10, 8, 0, 1);
    queue_built_frame(h, h, 40, 8, 8, 0, 1);
  end
  results_before = model_results(3);
  while (model_results(3) <= results_before + 60) @(posedge clk);
  for (int i = 0; i < instance_count; i++) allow_skips[i] = 1;
  for (int s = 0; s < instance_count; s++) hold_slot[s] = 1;
  wait_cycles(240);
  for (int s = 0; s < instance_count; s++) hold_slot[s] = 0;
  wait_cycles(100);
  for (int i = 0; i < instance_count; i++) begin
    allow_skips[i] = 0;
    model_set_drop(i, 1);
    post(i, 0, ADDRESS_STATUS, 0);
    post(i, 1, ADDRESS_STATUS, 2);
    post(i, 0, ADDRESS_STATUS, 0);
  end
  drain();
  for (int i = 0; i < instance_count; i++) begin
    if (results_skipped[i] == 0) fail($sformatf("instance %0d: no result was dropped", i));
  end
  note($sformatf("%0d %0d %0d %0d results dropped", results_skipped[0], results_skipped[1], results_skipped[2],
                 results_skipped[3]));

  note("frame starts of the running head meet its own buffered pixel");
  for (int i = 0; i < instance_count; i++) begin
    post(i, 1, ADDRESS_BAND_ROWS, 3);
    post_band(i, 0, 128 + 64 * i, 384);
    post_band(i, 1, 256, 640);
  end
  wait_accesses();
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 3 * h);
    gap_after[4 * 40 - 2] = 7;
    gap_after[4 * 40 - 1] = 1;
    queue_built_frame(h, h, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_built_frame(h, h, 40, 4, 8, 0, 0);
    queue_idle(h, 30);
    gap_after[4 * 40 - 2] = 3;
    gap_after[4 * 40 - 1] = 1;
    queue_built_frame(h, h, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_built_frame(h, h, 1, 1, 8, 0, 0);
    queue_idle(h, 30);
    gap_after[4 * 40 - 2] = 3;
    gap_after[4 * 40 - 1] = 5 + $urandom_range(7, 1);
    queue_built_frame(h, h, 40, 4, 8, 0, 0);
    gap_after.delete();
    queue_built_frame(h, h, 40, 4, 8, 0, 0);
  end
  wait_streams();
  for (int i = 0; i < instance_count; i++) begin
    post(i, 0, ADDRESS_STATUS, 0);
    post(i, 1, ADDRESS_STATUS, 1);
    post(i, 0, ADDRESS_STATUS, 0);
  end
  drain();

  // Instances 0 and 2 move to heads 1 and 3, then instances 1 and 3 to heads 2 and 0
  note("instances move to the next head while the old head sends early pixels");
  for (int round = 0; round < round_count; round++) begin
    for (int h = round; h < instance_count; h += 2) begin
      gap_after[3] = 4;
      queue_built_frame(h, h, 64, 1, 8, 0, 0);
      gap_after.delete();
      queue_idle((h + 1) % 4, 302);
      queue_built_frame((h + 1) % 4, (h + 1) % 4, 48, 3, 8, 0, 1);
    end
    while (frame_starts_sent[round] == 0 || stream[round].size() > 400) @(posedge clk);
    for (int h = round; h < instance_count; h += 2) post_select(h, (h + 1) % 4, slot_of_instance[h]);
    wait_accesses();
    wait_streams();
    for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
    wait_accesses();
  end
  drain();

  note("flush while idle");
  for (int i = 0; i < instance_count; i++) post(i, 1, ADDRESS_CTRL, 1);
  wait_accesses();
  wait_cycles(100);
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  wait_accesses();
  wait_cycles(257 * 8);
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  wait_accesses();
endtask

// Register access and resets with the reset synchronizers bypassed
task automatic test_scan();
  bit [31:0] value[4];
  note("scan_mode with scan_en low: every instance answers");
  @(negedge clk);
  scan_mode = 1;
  repeat (4) @(negedge cfg_clk);
  for (int i = 0; i < instance_count; i++) begin
    value[i] = $urandom;
    post(i, 0, ADDRESS_ID, 0);
    post(i, 1, ADDRESS_BAND_ROWS, 7 + i);
    post_band(i, 5, value[i][15:0], value[i][31:16]);
    post_select(i, 3 - i, i);
    post_map(i);
  end
  wait_accesses();

  note("compute reset in scan mode clears the registers");
  pulse_reset(4);
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  note("bridge reset in scan mode");
  for (int i = 0; i < instance_count; i++) post_band(i, 9, i, 100 + i);
  wait_accesses();
  @(negedge cfg_clk);
  cfg_rst_n = 0;
  repeat (5) @(negedge cfg_clk);
  if (reg_ack !== 4'b0000) fail($sformatf("reg_ack %b in bridge reset", reg_ack));
  cfg_rst_n = 1;
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  note("leave scan through both resets, then decode");
  scan_mode = 0;
  pulse_both_resets();
  for (int i = 0; i < instance_count; i++) begin
    post_select(i, i, slot_of_instance[i]);
    post_map(i);
  end
  setup_bands(30);
  early_percent = 10;
  late_percent = 10;
  strong_percent = 30;
  for (int h = 0; h < instance_count; h++) queue_built_frame(h, h, 40 + 4 * h, 6, 8, 5, 1);
  drain();
endtask

// Compute and bridge resets in the middle of decoding, with register transfers in flight
int          pixels_at_restart[4];
int          results_at_restart[4];
int          compute_resets = 0;
int          resets_with_pending = 0;
int          resets_with_queued = 0;
int          resets_in_transfer = 0;
int          writes_landed = 0;
int          writes_lost = 0;
int          writes_held = 0;
int          writes_cleared = 0;
bit [7:0]    raw_address[4][$];
bit [31:0]   raw_value[4][$];
realtime     reset_time;
int          transfer_round = 0;

// Pixels issued since the last compute reset and not yet finalized
function automatic int pending_pixels(input int instance_index);
  return model_pixels(instance_index) - pixels_at_restart[instance_index] -
         (model_results(instance_index) - results_at_restart[instance_index]);
endfunction

function automatic int pixels_since_restart(input int instance_index);
  return model_pixels(instance_index) - pixels_at_restart[instance_index];
endfunction

function automatic void mark_restart();
  for (int i = 0; i < instance_count; i++) begin
    pixels_at_restart[i] = model_pixels(i);
    results_at_restart[i] = model_results(i);
  end
endfunction

function automatic bit transfers_open();
  for (int i = 0; i < instance_count; i++) begin
    if (reg_req[i] !== 1'b1 && reg_ack[i] !== 1'b1) return 0;
  end
  return 1;
endfunction

function automatic bit requests_waiting();
  for (int i = 0; i < instance_count; i++) begin
    if (reg_req[i] !== 1'b1 || reg_ack[i] !== 1'b0) return 0;
  end
  return 1;
endfunction

function automatic bit results_queued();
  for (int i = 0; i < instance_count; i++) begin
    if (expected_count(i) == 0) return 0;
  end
  return 1;
endfunction

// Frames use bands 0 to 7, so that raw writes to bands 8 to 15 cannot change a running row.
// A quiet start gives band 0 offsets beyond every row, so that no candidate is scored in the first rows after a
// reset and their finalize reads find whatever the reset left in the pending memories.
task automatic setup_reset_run(input bit quiet);
  for (int i = 0; i < instance_count; i++) begin
    post_select(i, i, slot_of_instance[i]);
    post(i, 1, ADDRESS_BAND_ROWS, quiet ? $urandom_range(6, 5) : $urandom_range(4, 2));
    for (int b = 0; b < band_count / 2; b++) begin
      if ($urandom_range(7, 0) == 0) post_band(i, b, $urandom_range(2048, 0), $urandom_range(255, 0));
      else post_band(i, b, $urandom_range(1024, 0), $urandom_range(40 * 256 / 7, 128));
    end
    if (quiet) post_band(i, 0, 256 * $urandom_range(255, 66) + $urandom_range(255, 0), $urandom_range(1024, 0));
  end
  wait_accesses();
endtask

int          frame_width[4];

task automatic queue_reset_frames();
  for (int h = 0; h < instance_count; h++) begin
    frame_width[h] = 44 + 4 * h + $urandom_range(8, 0);
    queue_idle(h, 7 * h + 1 + $urandom_range(8, 0));
    queue_built_frame(h, h, frame_width[h], $urandom_range(12, 9), 8 + $urandom_range(1, 0),
                      $urandom_range(10, 0), 1);
  end
endtask

// Pixels of instance 3 before its first scored candidate
function automatic int quiet_pixels();
  if (band_mirror[3][0][15:0] < 16'(64 * 256)) return 0;
  return band_rows_mirror[3] * frame_width[3];
endfunction

// Post raw band writes on every instance, each followed by a read of ID, moving through bands 8 to 15
function automatic void post_transfers(input int count);
  bit [31:0] value;
  int band_index;
  for (int i = 0; i < instance_count; i++) begin
    for (int j = 0; j < count; j++) begin
      band_index = band_count / 2 + (transfer_round + j + i) % (band_count / 2);
      value = $urandom;
      raw_address[i].push_back(ADDRESS_BAND + 8'(band_index));
      raw_value[i].push_back(value);
      post(i, 1, ADDRESS_BAND + 8'(band_index), value, 1);
      post(i, 0, ADDRESS_ID, 0);
    end
  end
  transfer_round += count;
endfunction

// Read back every raw write, which must be whole or absent. After a bridge reset an acknowledged write is present.
// After a compute reset a write acknowledged before the reset is cleared, and one requested after it is present.
task automatic settle_transfers(input bit bridge_only);
  int count;
  bit [7:0] address;
  bit [31:0] value;
  bit [31:0] data;
  bit lands;
  bit cleared;
  wait_accesses();
  for (int i = 0; i < instance_count; i++) begin
    count = raw_address[i].size();
    for (int j = 0; j < count; j++) post(i, 0, raw_address[i][j], 0, 1);
  end
  wait_accesses();
  for (int i = 0; i < instance_count; i++) begin
    count = raw_address[i].size();
    if (raw_acknowledged[i].size() != 2 * count) begin
      fail($sformatf("instance %0d: %0d raw outcomes for %0d writes", i, raw_acknowledged[i].size(), count));
    end else begin
      for (int j = 0; j < count; j++) begin
        address = raw_address[i][j];
        value = raw_value[i][j];
        data = raw_read_data[i][count + j];
        if (bridge_only) begin
          lands = raw_acknowledged[i][j];
          cleared = 0;
        end else begin
          lands = raw_request_time[i][j] > reset_time;
          cleared = raw_acknowledge_time[i][j] < reset_time;
          if (lands) writes_held++;
          if (cleared) writes_cleared++;
        end
        if (!raw_acknowledged[i][count + j]) begin
          fail($sformatf("instance %0d: read back of %h abandoned", i, address));
        end else if (cleared && data !== model_read(i, address)) begin
          fail($sformatf("instance %0d: %h reads %h after the reset, expected %h", i, address, data,
                         model_read(i, address)));
        end else if (data === value) begin
          writes_landed++;
          model_write(i, address, value);
        end else if (lands) begin
          fail($sformatf("instance %0d: write of %h lost, reads %h, expected %h", i, address, data, value));
        end else if (data !== model_read(i, address)) begin
          fail($sformatf("instance %0d: %h reads %h, neither the written %h nor the earlier %h", i, address, data,
                         value, model_read(i, address)));
        end else begin
          writes_lost++;
        end
        band_mirror[i][address[3:0]] = model_read(i, address);
      end
    end
    raw_address[i].delete();
    raw_value[i].delete();
    raw_acknowledged[i].delete();
    raw_read_data[i].delete();
    raw_request_time[i].delete();
    raw_acknowledge_time[i].delete();
  end
endtask

task automatic wait_pixels(input int instance_index, input int count);
  while (pixels_since_restart(instance_index) < count) @(posedge clk);
endtask

// Move to a chosen cycle after a position issues on one instance
task automatic wait_job_point(input int instance_index, input int offset);
  int issued;
  int waited;
  issued = model_positions(instance_index);
  waited = 0;
  while (model_positions(instance_index) == issued && waited < 200) begin
    @(posedge clk);
    waited++;
  end
  wait_cycles(offset);
endtask

// Wait until a transfer is open on every register port, and results are queued on every instance if asked
task automatic wait_reset_point(input bit need_queued);
  int waited;
  waited = 0;
  while (waited < 600 && (!transfers_open() || (need_queued && !results_queued()))) begin
    @(negedge clk);
    waited++;
  end
endtask

// Keep part of the running frame on every head, never its next frame start, so no frame starts near a release
function automatic void cut_streams();
  int keep;
  int index;
  for (int h = 0; h < instance_count; h++) begin
    keep = $urandom_range(400, 0);
    index = 0;
    while (index < stream[h].size() && index < keep &&
           !(stream[h][index][23] == 1'b0 && stream[h][index][22] == 1'b1)) begin
      index++;
    end
    while (stream[h].size() > index) void'(stream[h].pop_back());
  end
endfunction

// Compute reset in traffic, alone or with the bridge reset, then a BAND_ROWS read on every port at the release
task automatic reset_in_traffic(input int length, input bit with_bridge, input int bridge_length);
  int pending;
  int queued;
  string counts;

  // Assert the bridge reset between cfg_clk edges, where no server acts
  if (with_bridge) begin
    @(negedge cfg_clk);
    #5;
  end else begin
    @(negedge clk);
  end

  // Count what the reset cuts
  pending = 0;
  queued = 0;
  counts = "";
  for (int i = 0; i < instance_count; i++) begin
    if (pending_pixels(i) > 0) pending++;
    if (expected_count(i) > 0) queued++;
    counts = $sformatf("%s %0d/%0d", counts, pending_pixels(i), expected_count(i));
  end
  compute_resets++;
  if (pending == instance_count) resets_with_pending++;
  if (queued == instance_count) resets_with_queued++;
  if (transfers_open()) resets_in_transfer++;
  if (with_bridge) counts = {" with bridge reset, pending/queued results", counts};
  else counts = {", pending/queued results", counts};
  note($sformatf("compute reset%s, ports %b %b", counts, reg_req, reg_ack));

  cut_streams();
  reset_time = $realtime;
  rst_n = 0;
  if (with_bridge) begin
    cfg_rst_n = 0;
    reg_req = 0;
    repeat (bridge_length) @(negedge cfg_clk);
    #5;
    cfg_rst_n = 1;
    rst_n = 1;
  end else begin
    repeat (length) @(negedge clk);
    rst_n = 1;
  end
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_BAND_ROWS, 0);

  settle_after_reset();
  mark_restart();
endtask

task automatic bridge_reset_in_traffic(input int length);
  @(negedge cfg_clk);
  #5;
  note($sformatf("bridge reset, ports %b %b", reg_req, reg_ack));
  cfg_rst_n = 0;
  reg_req = 0;
  repeat (length) @(negedge cfg_clk);
  #5;
  cfg_rst_n = 1;
endtask

task automatic test_resets();
  int target;
  int empty_before;
  int abandoned;
  int first_phase;
  int waited;
  early_percent = 10;
  late_percent = 10;
  strong_percent = 30;
  setup_reset_run(0);
  mark_restart();

  note("compute reset early in the frames, before the first results");
  queue_reset_frames();
  target = $urandom_range(120, 24);
  wait_pixels(3, target - 8);
  post_transfers($urandom_range(3, 2));
  wait_pixels(3, target);
  wait_job_point($urandom_range(3, 0), $urandom_range(7, 0));
  wait_reset_point(0);
  reset_in_traffic($urandom_range(7, 4), 0, 0);
  settle_transfers(0);
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  // Sweep the cycle of the job in which the reset lands. Every other frame starts with rows that score nothing.
  first_phase = $urandom_range(7, 0);
  for (int phase = 0; phase < phase_count; phase++) begin
    note($sformatf("compute reset of %0d cycles, %0d cycles after a position of instance 3, in scoring",
                   4 + phase % 4, (first_phase + phase) % 8));
    setup_reset_run(phase % 2);
    mark_restart();
    queue_reset_frames();
    target = quiet_pixels() + $urandom_range(120, 30);
    wait_pixels(3, target - 8);
    post_transfers($urandom_range(3, 2));
    wait_pixels(3, target);
    wait_job_point(3, (first_phase + phase) % 8);
    reset_in_traffic(4 + phase % 4, 0, 0);
    settle_transfers(0);
  end

  note("compute reset as results of every instance wait for the bus");
  setup_reset_run(0);
  mark_restart();
  queue_reset_frames();
  target = $urandom_range(400, 270);
  wait_pixels(3, target - 8);
  post_transfers($urandom_range(3, 2));
  wait_pixels(3, target);
  wait_reset_point(1);
  wait_cycles($urandom_range(2, 0));
  reset_in_traffic($urandom_range(6, 4), 0, 0);
  settle_transfers(0);

  note("compute reset in a flush, before the last pixels are finalized");
  setup_reset_run(1);
  mark_restart();
  queue_reset_frames();
  wait_streams();

  // Give the models the flush before the block, so that they stay ahead of its results
  for (int i = 0; i < instance_count; i++) begin
    model_write(i, ADDRESS_CTRL, 1);
    post(i, 1, ADDRESS_CTRL, 1, 1);
  end
  wait_accesses();
  for (int i = 0; i < instance_count; i++) begin
    if (raw_acknowledged[i].size() != 1 || raw_read_data[i][0] !== 0) begin
      fail($sformatf("instance %0d: flush write failed", i));
    end
    raw_acknowledged[i].delete();
    raw_read_data[i].delete();
    raw_request_time[i].delete();
    raw_acknowledge_time[i].delete();
  end
  empty_before = model_empty(3);
  target = $urandom_range(240, 160);
  while (model_empty(3) - empty_before < target - 8) @(posedge clk);
  post_transfers($urandom_range(3, 2));
  while (model_empty(3) - empty_before < target) @(posedge clk);
  wait_job_point($urandom_range(3, 0), $urandom_range(7, 0));
  wait_reset_point(0);
  reset_in_traffic($urandom_range(7, 4), 0, 0);
  settle_transfers(0);
  for (int i = 0; i < instance_count; i++) post(i, 0, ADDRESS_STATUS, 0);
  wait_accesses();

  note("bridge reset in register transfers while every instance decodes");
  setup_reset_run(0);
  mark_restart();
  queue_reset_frames();
  target = $urandom_range(350, 150);
  wait_pixels(3, target);
  post_transfers(3);
  waited = 0;
  while (waited < 600 && !requests_waiting()) begin
    @(negedge clk);
    waited++;
  end
  repeat ($urandom_range(2, 0)) @(negedge cfg_clk);
  bridge_reset_in_traffic($urandom_range(6, 4));
  settle_transfers(1);
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();
  drain();
  abandoned = 0;
  for (int i = 0; i < instance_count; i++) abandoned += transfers_abandoned[i];
  if (abandoned == 0) fail("the bridge reset abandoned no transfer");

  note("both resets together while every instance decodes");
  setup_reset_run(0);
  mark_restart();
  queue_reset_frames();
  target = $urandom_range(400, 200);
  wait_pixels(3, target - 8);
  post_transfers($urandom_range(3, 2));
  wait_pixels(3, target);
  wait_job_point($urandom_range(3, 0), $urandom_range(7, 0));
  wait_reset_point(0);
  reset_in_traffic(0, 1, $urandom_range(6, 4));
  settle_transfers(0);

  note("frames decode after the resets");
  setup_reset_run(1);
  for (int i = 0; i < instance_count; i++) post_map(i);
  queue_reset_frames();
  drain();
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  note($sformatf("%0d compute resets, %0d with pixels pending and %0d with results queued on every instance",
                 compute_resets, resets_with_pending, resets_with_queued));
  note($sformatf("%0d compute resets with a transfer open on every port", resets_in_transfer));
  note($sformatf("%0d raw writes landed, %0d lost, %0d transfers abandoned", writes_landed, writes_lost, abandoned));
  note($sformatf("%0d raw writes requested after a compute reset, %0d acknowledged before it", writes_held,
                 writes_cleared));
  if (resets_with_pending != compute_resets) fail("a compute reset met an instance with no pixel pending");
  if (resets_with_queued == 0) fail("no compute reset met queued results on every instance");
  if (resets_in_transfer == 0) fail("no compute reset met a transfer on every register port");
endtask

// Memory test on every instance at once, self-checked in the memories of CHECKED_MEMORY. LB and LB1 are 512 x 64,
// the others 256 x 32.
function automatic int memory_words(input int memory);
  return memory == 0 || memory == 7 ? 512 : 256;
endfunction

function automatic int memory_bits(input int memory);
  return memory == 0 || memory == 7 ? 64 : 32;
endfunction

function automatic bit [31:0] test_control(input bit check, input int memory, input int address,
                                           input int bit_index);
  return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 2'd0, check, 1'b1};
endfunction

task automatic test_memory();
  bit [31:0] control[4];
  bit [31:0] want[4];
  longint start_edge[4];
  longint last_start;
  bit [3:0] finished;
  int polls;
  int checked_before[4];
  int address;
  int bit_index;
  set_test_cycles(TEST_CYCLES);

  note("frames decode on every instance");
  for (int i = 0; i < instance_count; i++) post_select(i, i, slot_of_instance[i]);
  setup_bands(30);
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();
  early_percent = 10;
  late_percent = 10;
  strong_percent = 30;
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 7 * h + 1);
    queue_built_frame(h, h, 40 + 4 * h + $urandom_range(8, 0), 10, 8, 5, 1);
  end
  while (model_results(3) < 20) @(posedge clk);

  // Start all four in one cfg_clk cycle, while results are pending and queued
  for (int i = 0; i < instance_count; i++) begin
    if (CHECKED_MEMORY[i] < 0) begin
      control[i] = test_control(0, 0, 0, 0);
      want[i] = 32'h6;
      note($sformatf("instance %0d: memory test, self-check off", i));
    end else begin
      address = $urandom_range(memory_words(CHECKED_MEMORY[i]) - 1, 0);
      bit_index = $urandom_range(memory_bits(CHECKED_MEMORY[i]) - 1, 0);
      control[i] = test_control(1, CHECKED_MEMORY[i], address, bit_index);
      want[i] = failure_status(CHECKED_MEMORY[i], address, bit_index);
      note($sformatf("instance %0d: memory test, self-check of %s, address %0d, bit %0d", i,
                     MEMORY_NAME[CHECKED_MEMORY[i]], address, bit_index));
    end
    post(i, 1, ADDRESS_MBIST_CTRL, control[i]);
  end
  wait_accesses();
  last_start = 0;
  for (int i = 0; i < instance_count; i++) begin
    start_edge[i] = call_edge[i];
    if (start_edge[i] > last_start) last_start = start_edge[i];
    note($sformatf("instance %0d: test started at edge %0d with MBIST_CTRL %h", i, start_edge[i], control[i]));
  end

  // Results that left an instance before its start are checked, the rest are lost as in a reset
  for (int i = 0; i < instance_count; i++) begin
    results_barred_from[i] = start_edge[i] + 2 + 3 * (3 - i);
    results_at_bar[i] = model_results(i);
    results_barred[i] = 1;
    if (last_result_cycle[slot_of_instance[i]] >= results_barred_from[i]) begin
      fail($sformatf("instance %0d: result word at cycle %0d, after its test started", i,
                     last_result_cycle[slot_of_instance[i]]));
    end
    compare_results(i);
    if (expected_count(i) == 0) fail($sformatf("instance %0d: no result queued or pending at the start", i));
  end
  for (int s = 0; s < instance_count; s++) begin
    if (dut_results[s].size() > 0) fail($sformatf("slot %0d: %0d results the models lost at the test start", s,
                                                  dut_results[s].size()));
    dut_results[s].delete();
  end
  forget_expected();

  note("registers and a frame on every head during the tests");
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 3 * h + 1);
    queue_built_frame(h, h, 40 + 4 * h, 6, 8, 5, 1);
  end
  wait_streams();

  // Poll every status, often only near the end
  finished = 0;
  polls = 0;
  while (finished != 4'hf && polls < 200) begin
    for (int i = 0; i < instance_count; i++) if (!finished[i]) post(i, 0, ADDRESS_MBIST_STATUS, 0);
    wait_accesses();
    polls++;
    for (int i = 0; i < instance_count; i++) begin
      if (!finished[i] && call_result[i][1]) begin
        finished[i] = 1;
        note($sformatf("instance %0d: MBIST_STATUS %h, read at edge %0d, %0d edges after the start", i, call_result[i],
                       call_edge[i], call_edge[i] - start_edge[i]));
        if (call_result[i] !== want[i]) fail($sformatf("instance %0d: MBIST_STATUS %h, expected %h", i,
                                                       call_result[i], want[i]));
      end else if (!finished[i] && call_result[i] !== 32'h1) begin
        fail($sformatf("instance %0d: MBIST_STATUS %h during the test", i, call_result[i]));
      end
    end
    if (model_edges() < last_start + TEST_CYCLES - 2500) wait_cycles(2000);
  end
  if (finished != 4'hf) fail($sformatf("tests finished on instances %b only", finished));
  for (int i = 0; i < instance_count; i++) post_map(i);
  wait_accesses();

  note("a frame decodes through the row after the tests");
  for (int i = 0; i < instance_count; i++) checked_before[i] = results_checked[i];
  for (int h = 0; h < instance_count; h++) begin
    queue_idle(h, 5 * h + 1);
    queue_built_frame(h, h, 44 + 4 * h + $urandom_range(8, 0), 10, 8, 5, 1);
  end
  drain();
  for (int i = 0; i < instance_count; i++) begin
    if (results_barred[i]) fail($sformatf("instance %0d: no result after its memory test", i));
    if (results_checked[i] == checked_before[i]) fail($sformatf("instance %0d: no result checked after the test", i));
    post_map(i);
  end
  wait_accesses();
  note($sformatf("%0d %0d %0d %0d results checked after the tests, %0d status polls", results_checked[0] -
                 checked_before[0], results_checked[1] - checked_before[1], results_checked[2] - checked_before[2],
                 results_checked[3] - checked_before[3], polls));
endtask

// Run the test, then account for every request and result
initial begin
  int requests_total;
  int rises_total;
  open_run("row test", test_name);

  // Power up with both resets
  release_resets();

  case (test_name)
    "row": test_row();
    "traffic": test_traffic();
    "limits": test_limits();
    "scan": test_scan();
    "resets": test_resets();
    "memory_test": test_memory();
    default: fail($sformatf("unknown test %s", test_name));
  endcase

  // Every request acknowledged once, every result accounted for
  wait_accesses();
  requests_total = 0;
  rises_total = 0;
  for (int i = 0; i < instance_count; i++) begin
    requests_total += requests[i];
    rises_total += ack_rises[i];
    if (ack_rises[i] != requests[i]) fail($sformatf("instance %0d: %0d acknowledges for %0d requests", i,
                                                    ack_rises[i], requests[i]));
  end
  if (model_unspecified() > 0) fail("the stimulus read unspecified window elements");
  $display("row test %s: %0d %0d %0d %0d results, %0d matched in all, %0d accesses, %0d errors", test_name,
           results_checked[0], results_checked[1], results_checked[2], results_checked[3], model_matched(),
           requests_total, errors);
  finish_bench();
end

`else

// One block

rosefinch_model #(.ROW_LENGTH(ROW_LENGTH)) model (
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

// Matched results by order and strong matches, among the results of a range of columns that a test watches
int          watch_first = 0;
int          watch_last = -1;
int          watched_results = 0;
int          watched_orders[8];
int          watched_strong = 0;

function automatic void count_watched(input logic [31:0] word);
  watched_results++;
  if (!word[26]) return;
  watched_orders[word[22:20]]++;
  if (word[7:0] >= 128) watched_strong++;
endfunction

function automatic void watch_columns(input int first, input int last);
  watch_first = first;
  watch_last = last;
  watched_results = 0;
  watched_strong = 0;
  foreach (watched_orders[k]) watched_orders[k] = 0;
endfunction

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
    if (column >= watch_first && column <= watch_last) count_watched(want);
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
  note($sformatf("rows of %s pixels at one pixel every 8 cycles, offsets 0 to 253", thousands(ROW_LENGTH)));
  for (int frame = 0; frame < 2; frame++) begin
    queue_frame(0, ROW_LENGTH, frame == 0 ? 5 : 2, 8, 0, 4);
  end
  wait (model.pixels_issued >= ROW_LENGTH);
  first_time = model.last_issue_time;
  first_pixels = model.pixels_issued;
  wait (model.pixels_issued >= 6 * ROW_LENGTH);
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
  queue_frame(0, ROW_LENGTH, 5, 8, 0, 4);
  wait_streams();

  // d0 = 255.5 scores nothing, and a second frame sees no rows of the first
  note("d0 = 255.5 scores nothing, and a second frame sees no rows of the first");
  write_register(ADDRESS_BAND_ROWS, 48);
  set_band(0, 256 * 255 + 128, 0);
  queue_frame(0, 300, 2, 8, 3, 0);
  wait_streams();
  set_band(0, 10240, 256);
  queue_frame(0, ROW_LENGTH, 2, 8, 0, 2);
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

  // A row longer than ROW_LENGTH pixels
  note($sformatf("a row longer than %s pixels", thousands(ROW_LENGTH)));
  write_register(ADDRESS_BAND_ROWS, 48);
  set_band(0, 46080, 1000);
  queue_frame(2, ROW_LENGTH + 6, 2, 8, 0, 0);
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

// Starts dropped at the end of the longest row, and between two rows that a lost start would merge past it
task automatic drops_at_row_end(input int merged_width);
  int line_before;
  int discarded_before;
  note($sformatf("a dropped start after a row of %s pixels and after a row longer than that",
                 thousands(ROW_LENGTH)));
  line_before = model.line_starts_carried;
  discarded_before = model.pixels_discarded;
  stage_frame(1, '{ROW_LENGTH, ROW_LENGTH}, ROW_LENGTH - 2);
  send_staged(2);
  wait_streams();
  check_flags();
  stage_frame(1, '{ROW_LENGTH + 5, ROW_LENGTH}, ROW_LENGTH - 2, 7);
  send_staged(2);
  wait_streams();
  check_count("line starts carried", model.line_starts_carried, line_before, 2);
  check_count("pixels discarded", model.pixels_discarded, discarded_before, 5);
  check_flags();

  note($sformatf("a dropped start between rows of %s pixels", thousands(merged_width)));
  stage_frame(1, '{merged_width, merged_width}, merged_width - 2);
  send_staged(2);
  wait_streams();
  check_flags();
endtask

// Line and frame starts that an overrun drops, at the end of the longest row too unless a test of row ends
// covers them
task automatic test_dropped_starts(input bit at_row_end = 1);
  int line_before;
  int frame_before;
  int again_before;
  int replaced_before;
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

  // The pixel that takes the start is not discarded, although the last column was reached
  if (at_row_end) drops_at_row_end(600);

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
             MEMORY_NAME[data[6:4]], data[24:16], data[13:8]);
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
task automatic test_memory(input int width_after = 64, input int rows_after = 6);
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
  queue_frame(2, width_after, rows_after, 8, 4, 2);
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

  // Check that a write of other fields without START keeps the test's result
  write_register(ADDRESS_MBIST_CTRL, check_control(memory, address, bit_index ^ 1) & ~32'h2);
  check_register(ADDRESS_MBIST_CTRL);
  check_test_status(failure_status(memory, address, bit_index), "after a write of other fields");
endtask

// Resets and scan mode during a test, a register access in the first cycle after each, and the self-check
// of the other memories
task automatic test_memory_resets(input int abort_after = 3000, input int scan_after = 2000,
                                  input int width_after = 48);
  select(0, 1);
  set_band(0, 256, 400);

  note("rst_n during the test aborts it");
  start_test(check_control(2, 100, 7), 0);
  wait_cycles(abort_after);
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
  queue_frame(0, width_after, 7, 8, 4, 1);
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
  wait_cycles(scan_after);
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

// Run the test, twice for some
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
    run_test(pass);
  end
  finish_test();
end

`endif
`undef ROSEFINCH_ROW_BENCH
