// Scan shift testbench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam int REPORTED_ERRORS = 5;
  localparam realtime SHIFT_PERIOD = 40.0;

  // Chain lengths, inversions and clocks, set by the run script
  int       length [CHAINS];
  bit       invert [CHAINS];
  bit [7:0] cfg_chains = 8'h80;
  bit [31:0] random_word = 32'h5a3c_96e1;
  int       finished = 0;
  int       errors = 0;

  // Both clocks at 25 MHz, one after the other. The chains of clk shift
  // while cfg_clk stands low, and then the reverse, so that a flip-flop on the
  // wrong clock does not shift.
  logic clk = 0;
  logic cfg_clk = 0;
  logic clk_run = 0;
  logic cfg_run = 0;
  int   clk_chains;

  initial begin
    forever begin
      #(SHIFT_PERIOD / 2) clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    forever begin
      #(SHIFT_PERIOD / 2) cfg_clk = cfg_run ? ~cfg_clk : 1'b0;
    end
  end

  // Shift mode, resets held inactive. The scan inputs start unknown, so
  // that edges before a chain's first shift load nothing known.
  logic [91:0] pix_in = '0;
  logic [31:0] res_in = '0;
  logic [7:0]  scan_in = 'x;
  wire  [91:0] pix_out;
  wire  [31:0] res_out;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  rosefinch dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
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
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Pattern bit j: 0011 repeated, with the random word in bits 32 to 63
  function automatic logic pattern_bit(int j);
    if (j >= 32 && j < 64) begin
      return random_word[j - 32];
    end
    return j[1];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
    end
    void'($value$plusargs("cfg_chains=%h", cfg_chains));
    void'($value$plusargs("random_word=%h", random_word));
    $display("scan: random word %h, chains on cfg_clk %b", random_word, cfg_chains);

    // Shift the chains of clk, then those of cfg_clk
    clk_chains = CHAINS - $countones(cfg_chains);
    $display("scan: shift %0d chains on clk", clk_chains);
    clk_run = 1;
    wait (finished == clk_chains);
    clk_run = 0;
    #(SHIFT_PERIOD);
    $display("scan: shift %0d chains on cfg_clk", CHAINS - clk_chains);
    cfg_run = 1;
    wait (finished == CHAINS);
    cfg_run = 0;
  end

  // Shift every chain on its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = cfg_chains[chain] ? cfg_clk : clk;

    initial begin
      int edges;
      int mismatches;
      int first_known;
      logic expected;
      #1;
      if (length[chain] < 1) begin
        $display("scan: chain %0d has no length given", chain);
        errors++;
        finished++;
      end else begin
        edges = length[chain] + PATTERN_BITS - 1;
        mismatches = 0;
        first_known = -1;
        @(negedge chain_clock);
        for (int shift = 0; shift < edges; shift++) begin
          scan_in[chain] = pattern_bit(shift);
          @(negedge chain_clock);
          if (first_known < 0 && !$isunknown(scan_out[chain])) begin
            first_known = shift + 1;
            $display("scan: chain %0d first known bit after %0d edges", chain, first_known);
          end

          // Unknown until the chain is full, the pattern after
          if (shift < length[chain] - 1) begin
            expected = 1'bx;
          end else begin
            expected = pattern_bit(shift - length[chain] + 1) ^ invert[chain];
          end
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= REPORTED_ERRORS) begin
              $display("scan: chain %0d edge %0d scan_out %b, expected %b", chain, shift + 1, scan_out[chain], expected);
            end
          end
        end
        if (mismatches == 0) begin
          $display("scan: chain %0d passed, %0d flip-flops, %0d pattern bits out after exactly %0d edges",
                   chain, length[chain], PATTERN_BITS, length[chain]);
        end else begin
          $display("scan: chain %0d FAILED, %0d mismatches in %0d edges", chain, mismatches, edges);
        end
        errors += mismatches;
        finished++;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    int limit;
    #1;
    limit = 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      limit += length[chain] + PATTERN_BITS + 4;
    end
    #(limit * SHIFT_PERIOD);
    $error("scan: time limit reached, %0d of %0d chains finished", finished, CHAINS);
    $display("BENCH FAIL");
    $finish;
  end

  // Every flip-flop now holds pattern bits, so no output may be unknown
  initial begin
    wait (finished == CHAINS);
    #(SHIFT_PERIOD);
    if ($isunknown({pix_out, res_out, reg_ack, reg_rdata, scan_out})) begin
      $display("scan: unknown outputs after shifting: pix_out %h res_out %h reg_ack %b reg_rdata %h scan_out %b",
               pix_out, res_out, reg_ack, reg_rdata, scan_out);
      errors++;
    end else begin
      $display("scan: every output known after shifting");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
