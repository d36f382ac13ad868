// Rosefinch testbench common code

// The including bench sets INSTANCES, CFG_CLOCK_START and UNEVEN_FRAMES before this point.
localparam int WINDOW_W = 6;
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

// Uneven frames: pixels early and late, strong and inverted speckle
int          early_percent = 0;
int          late_percent = 0;
int          strong_percent = 0;

// Watchdog
initial begin
  #(4ms);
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
  bit [22:0] field;
  speckle = new[width + 1024];
  order_of_segment = new[width / 32 + 1];
  kind_of_segment = new[width / 32 + 1];
  foreach (order_of_segment[s]) begin
    order_of_segment[s] = $urandom_range(7, 0);
    kind_of_segment[s] = 0;
    if (UNEVEN_FRAMES && int'($urandom_range(99, 0)) < strong_percent) kind_of_segment[s] = $urandom_range(2, 1);
  end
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
  for (int y = 0; y < rows; y++) begin
    row_offsets(instance_index, y, offset);
    foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
    shift = $urandom_range(7, 0);
    for (int x = 0; x < width; x++) begin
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
          if (x == width - 1) pause += blank;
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
