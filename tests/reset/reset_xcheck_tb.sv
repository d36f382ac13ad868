// Reset unknown-state testbench
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime CFG_PERIOD = 40.0;
  localparam realtime CFG_OFFSET = 7.3;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 160;
  localparam int REPORTED_UNKNOWNS = 20;
  localparam int OUTPUT_BITS = 92 + 32 + 1 + 32 + 8;
  localparam logic [91:0] VALID_BITS = (92'd1 << 20) | (92'd1 << 43) | (92'd1 << 66) | (92'd1 << 89);

  // Clocks
  logic clk = 0;
  logic cfg_clk = 0;
  int   clk_cycle = 0;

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

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Known bus words, and no valid pixel so that nothing is decoded
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic [91:0] pix_in = '0;
  logic [31:0] res_in = '0;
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
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Step the bus words after every clk edge
  always @(negedge clk) begin
    bus_seed <= {bus_seed[30:0], bus_seed[31] ^ bus_seed[21] ^ bus_seed[1] ^ bus_seed[0]};
    pix_in <= {bus_seed[27:0], bus_seed, bus_seed} & ~VALID_BITS;
    res_in <= ~bus_seed;
  end

  // Hold each reset for its minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("bus_seed=%h", bus_seed));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    $display("reset: rst_n released after %0d clk cycles, at %0t", RESET_CYCLES, $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    $display("reset: cfg_rst_n released after %0d cfg_clk cycles, at %0t", RESET_CYCLES, $realtime);
  end

  // Check every output bit at every clk cycle after both releases
  function automatic string output_name(int bit_index);
    if (bit_index < 92) return $sformatf("pix_out[%0d]", bit_index);
    bit_index -= 92;
    if (bit_index < 32) return $sformatf("res_out[%0d]", bit_index);
    bit_index -= 32;
    if (bit_index < 1) return "reg_ack";
    bit_index -= 1;
    if (bit_index < 32) return $sformatf("reg_rdata[%0d]", bit_index);
    bit_index -= 32;
    return $sformatf("scan_out[%0d]", bit_index);
  endfunction

  initial begin
    logic [OUTPUT_BITS-1:0] outputs;
    bit   [OUTPUT_BITS-1:0] seen;
    int   unknown_bits;
    int   reported;
    seen = '0;
    unknown_bits = 0;
    reported = 0;
    wait (rst_n && cfg_rst_n);
    $display("reset: check %0d outputs for %0d clk cycles from cycle %0d", OUTPUT_BITS, CHECK_CYCLES, clk_cycle);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      outputs = {scan_out, reg_rdata, reg_ack, res_out, pix_out};
      for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
        if ($isunknown(outputs[bit_index]) && !seen[bit_index]) begin
          seen[bit_index] = 1;
          unknown_bits++;
          if (reported < REPORTED_UNKNOWNS) begin
            reported++;
            $display("reset: unknown %s at clk cycle %0d time %0t", output_name(bit_index), clk_cycle, $realtime);
          end
        end
      end
    end
    if (unknown_bits == 0) begin
      $display("reset: every output known in every checked cycle");
      $display("BENCH PASS");
    end else begin
      $error("reset: %0d output bits unknown after reset", unknown_bits);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
