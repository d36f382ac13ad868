// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic block_n,
  output logic clear_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is synchronized as well as release, so that the first
  // synchronized cycle can block writes before any flop is cleared.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign block_n = scan_mode ? raw_rst_n : stage2;
  assign clear_n = scan_mode ? raw_rst_n : stage3;

endmodule
