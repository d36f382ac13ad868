// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  input  logic hold = 1'b0,
  output logic block_n,
  output logic clear_n,
  output logic held_block_n,
  output logic held_clear_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic hold_seen;
  logic held_stage3;

  // Assertion is synchronized as well as release, so that the first
  // synchronized cycle can block writes before any flop is cleared.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Fold the hold in after the synchronizer, so that a hold blocks for one
  // cycle and then clears from a flop, as a reset does
  always_ff @(posedge clk) begin
    hold_seen <= hold;
    held_stage3 <= stage2 & ~hold_seen;
  end

  assign block_n = scan_mode ? raw_rst_n : stage2;
  assign clear_n = scan_mode ? raw_rst_n : stage3;
  assign held_block_n = scan_mode ? raw_rst_n : stage2 & ~hold_seen;
  assign held_clear_n = scan_mode ? raw_rst_n : held_stage3;

endmodule
