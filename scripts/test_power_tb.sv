// Memory test activity testbench
module test_power_tb #(
  parameter int LB_BANKS = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime CFG_PERIOD = 40.0;
  localparam realtime CFG_OFFSET = 7.3;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_SLACK = 200;
  localparam logic [7:0] ADDRESS_MBIST_CTRL = 8'h05;
  localparam logic [91:0] VALID_BITS = (92'd1 << 20) | (92'd1 << 43) | (92'd1 << 66) | (92'd1 << 89);
  localparam int PORTS = 12 + LB_BANKS;

  // Clocks
  logic clk = 0;
  logic cfg_clk = 0;
  int   clk_edges = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    #(CFG_OFFSET);
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end
  end

  // Ports
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic [91:0] pix_in = '0;
  logic [31:0] res_in = '0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] bus_seed = 32'h1f2e_3d4c;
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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Random words on both buses, which pass through during the test. Pixels
  // carry no valid bit, to keep within the pixel rate before the test.
  always @(negedge clk) begin
    bus_seed <= {bus_seed[30:0], bus_seed[31] ^ bus_seed[21] ^ bus_seed[1] ^ bus_seed[0]};
    pix_in <= {bus_seed[27:0], ~bus_seed, bus_seed} & ~VALID_BITS;
    res_in <= {bus_seed[15:0], bus_seed[31:16]} ^ 32'h5a5a_0f0f;
  end

  // Sequencer state and the result flag at the end of the collar chain
  wire busy = dut.\u_mbist.busy ;
  wire done = dut.\u_mbist.done ;
  wire failed = dut.\u_front_end.u_line_buffer.u_lb_collar.result_out[19] ;

  // Clock pin enables of every SRAM port, in the Liberty's order MEN, WEN,
  // REN, functional and BIST pins apart
  wire [2:0] enables[PORTS][2];
  string     port_names[PORTS];

`define SRAM_PORT(index, name, instance, port) \
  assign enables[index][0] = {instance.port``_MEN, instance.port``_WEN, instance.port``_REN}; \
  assign enables[index][1] = {instance.port``_BIST_MEN, instance.port``_BIST_WEN, instance.port``_BIST_REN}; \
  initial port_names[index] = name;

  // LB in one bank or two, then the two-port memories
  if (LB_BANKS == 1) begin : g_one_bank
    `SRAM_PORT(0, "LB A", dut.\u_front_end.u_line_buffer.u_lb.u_macro , A)
  end else begin : g_two_banks
    `SRAM_PORT(0, "LB0 A", dut.\u_front_end.u_line_buffer.u_lb.u_macro , A)
    `SRAM_PORT(13, "LB1 A", dut.\u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro , A)
  end
  `SRAM_PORT(1, "REF0 A", dut.\u_lane.u_ref0.u_macro , A)
  `SRAM_PORT(2, "REF0 B", dut.\u_lane.u_ref0.u_macro , B)
  `SRAM_PORT(3, "REF1 A", dut.\u_lane.u_ref1.u_macro , A)
  `SRAM_PORT(4, "REF1 B", dut.\u_lane.u_ref1.u_macro , B)
  `SRAM_PORT(5, "REF2 A", dut.\u_lane.u_ref2.u_macro , A)
  `SRAM_PORT(6, "REF2 B", dut.\u_lane.u_ref2.u_macro , B)
  `SRAM_PORT(7, "REF3 A", dut.\u_lane.u_ref3.u_macro , A)
  `SRAM_PORT(8, "REF3 B", dut.\u_lane.u_ref3.u_macro , B)
  `SRAM_PORT(9, "PEND0 A", dut.\u_lane.u_pend0.u_macro , A)
  `SRAM_PORT(10, "PEND0 B", dut.\u_lane.u_pend0.u_macro , B)
  `SRAM_PORT(11, "PEND1 A", dut.\u_lane.u_pend1.u_macro , A)
  `SRAM_PORT(12, "PEND1 B", dut.\u_lane.u_pend1.u_macro , B)

  // Window in clk edges counted from the start write, and the time that the
  // activity dump starts, half a period before the first edge. The window
  // ends where the test does unless last_edge is given.
  int      done_edge = -1;
  int      first_edge = 0;
  int      last_edge = -1;
  longint  activity_from_ps = -1;
  bit      started = 0;
  int      start_edge = 0;
  realtime start_time = 0;
  int      errors = 0;
  int      unknown_samples = 0;
  int      state_counts[PORTS][2][8];
  logic [2:0] sampled[PORTS][2];

  function automatic int relative_edge();
    return clk_edges - start_edge;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("test power: ERROR %s at %0t", message, $realtime);
  endtask

  // Sample the enables half a period ahead of the edge that takes them
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int set = 0; set < 2; set++) begin
        sampled[port][set] = enables[port][set];
      end
    end
  end

  // Count each port's enable state at every edge of the window
  always @(posedge clk) begin
    clk_edges++;
    if (started && relative_edge() >= first_edge && relative_edge() <= last_edge) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int set = 0; set < 2; set++) begin
          if ($isunknown(sampled[port][set])) begin
            unknown_samples++;
          end else begin
            state_counts[port][set][sampled[port][set]]++;
          end
        end
      end
    end
  end

  // Write one register through the four-phase handshake
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    reg_we = 1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    wait (reg_ack === 1'b1);
    @(negedge cfg_clk);
    reg_req = 0;
    wait (reg_ack === 1'b0);
    reg_we = 0;
  endtask

  // Find edge 0, the first edge after which BUSY reads 1
  always @(negedge clk) begin
    if (!started && busy === 1'b1) begin
      started = 1;
      start_edge = clk_edges;
      start_time = $realtime - CLK_PERIOD / 2;
      $display("test power: start write performed at clk edge %0d, %0.3f ns", start_edge, start_time);
      if (first_edge == 0) begin
        // Edge 0 has gone by before BUSY shows; its sample is still held
        for (int port = 0; port < PORTS; port++) begin
          for (int set = 0; set < 2; set++) begin
            if (!$isunknown(sampled[port][set])) state_counts[port][set][sampled[port][set]]++;
          end
        end
      end
    end
  end

  // Check the activity start that the driver gave against edge 0
  always @(negedge clk) begin
    if (started && relative_edge() == first_edge - 1 && activity_from_ps >= 0) begin
      if (longint'($realtime * 1000.0) != activity_from_ps) begin
        fail($sformatf("the window starts at %0.3f ns, the activity at %0.3f ns", $realtime, activity_from_ps / 1000.0));
      end
    end
  end

  // Follow BUSY and DONE through the window
  always @(negedge clk) begin
    if (started && relative_edge() <= last_edge) begin
      if (relative_edge() < done_edge && (busy !== 1'b1 || done !== 1'b0)) begin
        fail($sformatf("BUSY %b DONE %b after edge %0d, before the end of the test", busy, done, relative_edge()));
      end
      if (relative_edge() == done_edge) begin
        if (busy !== 1'b0 || done !== 1'b1) begin
          fail($sformatf("BUSY %b DONE %b after edge %0d, where the test ends", busy, done, done_edge));
        end else if (failed !== 1'b0) begin
          fail($sformatf("DONE at edge %0d without PASS, result flag %b", done_edge, failed));
        end else begin
          $display("test power: DONE and PASS at edge %0d", done_edge);
        end
      end
      if (relative_edge() == last_edge) finish_window();
    end
  end

  task automatic finish_window();
    $display("test power: window edges %0d to %0d, %0.3f ns to %0.3f ns", first_edge, last_edge,
             start_time + (first_edge - 0.5) * CLK_PERIOD, $realtime);
    for (int port = 0; port < PORTS; port++) begin
      for (int set = 0; set < 2; set++) begin
        for (int state = 0; state < 8; state++) begin
          if (state_counts[port][set][state] != 0) begin
            $display("test power: enables %s %s %03b %0d", port_names[port], set ? "bist" : "function", state[2:0],
                     state_counts[port][set][state]);
          end
        end
      end
    end
    if (unknown_samples != 0) fail($sformatf("%0d unknown SRAM enable samples in the window", unknown_samples));
    $display("test power: %s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endtask

  // Reset, then start the test with its CHECK off
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("done_edge=%d", done_edge));
    void'($value$plusargs("first_edge=%d", first_edge));
    void'($value$plusargs("last_edge=%d", last_edge));
    void'($value$plusargs("activity_from_ps=%d", activity_from_ps));
    if (done_edge < 0) begin
      fail("no done_edge given");
      $display("test power: BENCH FAIL");
      $finish;
    end
    if (last_edge < 0) last_edge = done_edge;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    $display("test power: resets released at %0t", $realtime);
    repeat (4) @(posedge cfg_clk);
    write_register(ADDRESS_MBIST_CTRL, 32'h1);
  end

  // Give up where the test does not end
  initial begin
    wait (started);
    repeat (done_edge + DRAIN_SLACK) @(posedge clk);
    fail("the test did not reach its window end");
    $display("test power: BENCH FAIL");
    $finish;
  end

  initial begin
    #(100us);
    if (!started) begin
      fail("the start write was never performed");
      $display("test power: BENCH FAIL");
      $finish;
    end
  end

endmodule
