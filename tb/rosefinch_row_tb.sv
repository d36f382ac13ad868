// Rosefinch row testbench
module rosefinch_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_W = 6;
  localparam int IDLE = 1 << 23;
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
    #11.9;
    forever begin
      #(cfg_period / 2) cfg_clk = ~cfg_clk;
    end
  end

  // Row under test
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic [91:0]  pix_in = 0;
  logic [31:0]  res_in = 0;
  logic [3:0]   reg_req = 0;
  logic [3:0]   reg_we = 0;
  logic [31:0]  reg_addr = 0;
  logic [127:0] reg_wdata = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [31:0]  scan_in = 0;
  wire  [91:0]  pix_out;
  wire  [31:0]  res_out;
  wire  [3:0]   reg_ack;
  wire  [127:0] reg_rdata;
  wire  [31:0]  scan_out;

  rosefinch_row dut (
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

  // Instance i sees the pixel bus 3 i cycles late
  logic [91:0] pix_delay[12];

  always @(posedge clk) begin
    pix_delay[0] <= pix_in;
    for (int k = 1; k < 12; k++) pix_delay[k] <= pix_delay[k - 1];
  end

  rosefinch_model model0 (.clk(clk), .rst_n(rst_n), .pix_in(pix_in));
  rosefinch_model model1 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[2]));
  rosefinch_model model2 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[5]));
  rosefinch_model model3 (.clk(clk), .rst_n(rst_n), .pix_in(pix_delay[8]));

  // Bench state
  string       test_name = "row";
  int unsigned seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  bit          check_buses = 0;
  int          results_checked[4];
  logic [31:0] dut_results[4][$];
  logic [23:0] stream[4][$];
  int          foreign_percent = 10;
  bit [1:0]    slot_of_instance[4] = '{2'd3, 2'd2, 2'd0, 2'd1};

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

  // Sources
  initial begin
    logic [23:0] entry;
    logic [22:0] field;
    logic [31:0] word;
    seed_process(1);
    forever begin
      @(negedge clk);
      for (int h = 0; h < 4; h++) begin
        entry = IDLE;
        if (stream[h].size() > 0) entry = stream[h].pop_front();
        if (entry[23]) begin
          field = 23'($urandom);
          field[20] = 0;
        end else begin
          field = entry[22:0];
        end
        pix_in[23 * h +: 23] = field;
      end
      word = 0;
      word[31:30] = res_in[31:30] + 2'd1;
      if (int'($urandom_range(99, 0)) < foreign_percent) begin
        word[29:0] = 30'($urandom);
        word[29] = 1;
      end
      res_in = word;
    end
  end

  // Both buses cross the row in 12 cycles
  logic [91:0] pix_history[12];
  logic [31:0] res_history[12];

  always @(posedge clk) begin
    cycle++;
    if (check_buses) begin
      if (pix_out !== pix_history[11]) begin
        fail($sformatf("cycle %0d: pix_out %h, expected %h", cycle, pix_out, pix_history[11]));
      end
      if (res_out !== res_history[11]) begin
        if (res_history[11][29] === 1'b0 && res_out[31:30] === res_history[11][31:30] && res_out[29] === 1'b1) begin
          dut_results[res_out[31:30]].push_back(res_out);
        end else begin
          fail($sformatf("cycle %0d: res_out %h, expected %h", cycle, res_out, res_history[11]));
        end
      end
    end
    for (int k = 11; k > 0; k--) begin
      pix_history[k] <= pix_history[k - 1];
      res_history[k] <= res_history[k - 1];
    end
    pix_history[0] <= pix_in;
    res_history[0] <= res_in;
    for (int i = 0; i < 4; i++) compare_results(i);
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

  function automatic void model_write(input int instance_index, input bit [7:0] address, input bit [31:0] data);
    case (instance_index)
      0: model0.write_register(address, data);
      1: model1.write_register(address, data);
      2: model2.write_register(address, data);
      default: model3.write_register(address, data);
    endcase
  endfunction

  function automatic bit [31:0] model_read(input int instance_index, input bit [7:0] address);
    case (instance_index)
      0: return model0.read_register(address);
      1: return model1.read_register(address);
      2: return model2.read_register(address);
      default: return model3.read_register(address);
    endcase
  endfunction

  function automatic int model_unspecified();
    return model0.unspecified_hits + model1.unspecified_hits + model2.unspecified_hits + model3.unspecified_hits;
  endfunction

  function automatic int model_matched();
    return model0.matched_results + model1.matched_results + model2.matched_results + model3.matched_results;
  endfunction

  // Compare one instance's results in order
  function automatic void compare_results(input int instance_index);
    logic [31:0] got;
    logic [31:0] want;
    int row;
    int column;
    bit [1:0] slot;
    slot = slot_of_instance[instance_index];
    while (dut_results[slot].size() > 0 && expected_count(instance_index) > 0) begin
      got = dut_results[slot].pop_front();
      want = pop_expected(instance_index, row, column);
      if (got !== want) begin
        fail($sformatf("cycle %0d: instance %0d result %0d (row %0d, column %0d) is %h, expected %h",
                       cycle, instance_index, results_checked[instance_index], row, column, got, want));
      end
      results_checked[instance_index]++;
    end
  endfunction

  // Register port of one instance
  task automatic register_access(input int instance_index, input bit write, input bit [7:0] address,
                                 input bit [31:0] data, output bit [31:0] read_data);
    int wait_cycles;
    @(negedge cfg_clk);
    reg_we[instance_index] = write;
    reg_addr[8 * instance_index +: 8] = address;
    reg_wdata[32 * instance_index +: 32] = data;
    reg_req[instance_index] = 1;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("instance %0d: no acknowledge", instance_index));
        break;
      end
    end while (reg_ack[instance_index] !== 1'b1);
    read_data = reg_rdata[32 * instance_index +: 32];
    @(negedge cfg_clk);
    reg_req[instance_index] = 0;
    reg_addr[8 * instance_index +: 8] = 8'($urandom);
    reg_wdata[32 * instance_index +: 32] = $urandom;
    do @(posedge cfg_clk); while (reg_ack[instance_index] !== 1'b0);
    if (write) model_write(instance_index, address, data);
  endtask

  task automatic write_register(input int instance_index, input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    register_access(instance_index, 1, address, data, ignored);
    if (ignored !== 0) fail($sformatf("instance %0d: write returned %h", instance_index, ignored));
  endtask

  task automatic check_register(input int instance_index, input bit [7:0] address);
    bit [31:0] data;
    bit [31:0] want;
    register_access(instance_index, 0, address, 0, data);
    want = model_read(instance_index, address);
    if (data !== want) fail($sformatf("instance %0d: register %h reads %h, expected %h", instance_index,
                                      address, data, want));
  endtask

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

  task automatic wait_streams();
    while (stream[0].size() > 0 || stream[1].size() > 0 || stream[2].size() > 0 || stream[3].size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  // Watchdog
  initial begin
    #(2ms);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int waited;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_process(0);
    $display("row test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Power up with both resets; the design's assertions wait until the
    // reset has acted, because from a random start they watch enables that
    // only the reset defines
    $assertoff;
    repeat (12) @(negedge clk);
    $asserton;
    check_buses = 1;
    repeat (6) @(negedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (20) @(posedge clk);

    // Configure the instances one after the other
    for (int i = 0; i < 4; i++) configure(i);
    $display("instances configured, cycle %0d", cycle);

    // Every head sends frames of its own
    for (int h = 0; h < 4; h++) begin
      repeat (5 * h + 3) stream[h].push_back(IDLE);
      for (int frame = 0; frame < 2; frame++) queue_frame(h, 40 + 4 * h, 6, 8 + (h % 2), 6 + h);
    end
    wait_streams();
    $display("frames sent, cycle %0d", cycle);

    // Flush every instance and wait for the results
    foreign_percent = 0;
    for (int i = 0; i < 4; i++) write_register(i, 8'h01, 1);
    repeat (257 * 8 + 300) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      if (expected_count(i) > 0) fail($sformatf("instance %0d: %0d expected results never came", i, expected_count(i)));
      if (dut_results[slot_of_instance[i]].size() > 0) fail($sformatf("instance %0d: %0d results the model does not have",
                                                                     i, dut_results[slot_of_instance[i]].size()));
      check_register(i, 8'h04);
      $display("instance %0d: %0d results checked", i, results_checked[i]);
    end
    if (model_unspecified() > 0) fail("the stimulus read unspecified window elements");
    $display("row test %s: %0d matched results in all, %0d errors", test_name, model_matched(), errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
