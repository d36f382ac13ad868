// Single-port 512x64 SRAM wrapper
module sram_1p_512x64 #(
  parameter int CAPTURE_GROUP = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd
);

  logic [63:0] macro_dout;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        port_active;
  logic        read_strobe;
  logic        capture_enable;

  // Leave test mode at once in scan
  assign macro_bist_en = bist_enable & ~scan_mode;
  assign macro_bist_men = bist_read | bist_write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
    .A_BIST_BM   ({32{bist_mask_odd, bist_mask_even}})
  );

  // Open the capture gates for the edge after a read, functional or BIST
  always_ff @(posedge clk) begin
    read_strobe <= (enable & ~write) | bist_read;
  end

`ifdef ROSEFINCH_CAPTURE_OPEN
  assign capture_enable = 1'b1;
`else
  assign capture_enable = read_strobe;
`endif

  // Capture at the pins; data of a read at edge e is here after edge e+1 and
  // held until the next read. One gate serves each group of neighbouring
  // pins along the macro's edge.
  for (genvar group = 0; group < 64 / CAPTURE_GROUP; group++) begin : g_capture
    logic capture_clk;

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_data[CAPTURE_GROUP*group +: CAPTURE_GROUP] <= macro_dout[CAPTURE_GROUP*group +: CAPTURE_GROUP];
    end
  end

  // Check that BIST_EN switches only with the port idle at the last edge that
  // sees its old value, the first edge that sees the new one and the next
  assign port_active = enable | bist_read | bist_write;

  assert property (@(posedge clk) disable iff (scan_mode)
                   macro_bist_en != $past(macro_bist_en) |-> !$past(port_active) && !port_active)
    else $error("BIST_EN switched to %0b with the port enabled", macro_bist_en);

  assert property (@(posedge clk) disable iff (scan_mode)
                   macro_bist_en != $past(macro_bist_en) |=> !port_active)
    else $error("port enabled in the cycle after BIST_EN switched");

endmodule
