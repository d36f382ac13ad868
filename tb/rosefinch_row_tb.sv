// Rosefinch row testbench
module rosefinch_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INSTANCES = 4;
  localparam realtime CFG_CLOCK_START = 11.9;
  localparam bit UNEVEN_FRAMES = 1;

  // clk edges from the one that performs the START write to the one that sets DONE
  localparam int TEST_CYCLES = 44_044;

  `include "rosefinch_tb_common.svh"

  // Row under test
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

    note("a row longer than 1,024 pixels");
    for (int i = 0; i < instance_count; i++) post_band(i, 0, 1280 * i, 700);
    wait_accesses();
    for (int h = 0; h < instance_count; h++) queue_built_frame(h, h, 1030, 1, 8, 0, 2);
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

  // Memory test on every instance at once, self-checked in REF2 of instance 1 and PEND1 of instance 3
  localparam string MEMORY_NAME[7] = '{"LB", "REF0", "REF1", "REF2", "REF3", "PEND0", "PEND1"};

  function automatic bit [31:0] test_control(input bit check, input int memory, input int address,
                                             input int bit_index);
    return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 2'd0, check, 1'b1};
  endfunction

  function automatic bit [31:0] failure_status(input int memory, input int address, input int bit_index);
    return {7'd0, 9'(address), 2'd0, 6'(bit_index), 1'b0, 3'(memory), 4'b0010};
  endfunction

  task automatic test_memory();
    bit [31:0] control[4];
    bit [31:0] want[4];
    longint start_edge[4];
    longint last_start;
    bit [3:0] finished;
    int polls;
    int checked_before[4];
    int check_memory[4] = '{-1, 3, -1, 6};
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
      if (check_memory[i] < 0) begin
        control[i] = test_control(0, 0, 0, 0);
        want[i] = 32'h6;
        note($sformatf("instance %0d: memory test, self-check off", i));
      end else begin
        address = $urandom_range(255, 0);
        bit_index = $urandom_range(31, 0);
        control[i] = test_control(1, check_memory[i], address, bit_index);
        want[i] = failure_status(check_memory[i], address, bit_index);
        note($sformatf("instance %0d: memory test, self-check of %s, address %0d, bit %0d", i,
                       MEMORY_NAME[check_memory[i]], address, bit_index));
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

endmodule
