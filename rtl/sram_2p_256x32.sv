// Two-port 256x32 SRAM wrapper, port A reads, port B writes
module sram_2p_256x32 #(
  parameter bit CAPTURE_GATED = 1'b0,
  parameter int CAPTURE_GROUP = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        macro_bist_en;
  logic [1:0]  port_active;

  // Leave test mode at once in scan
  assign macro_bist_en = bist_enable & ~scan_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({16{bist_data_odd, bist_data_even}}),
    .B_BIST_BM   ({16{bist_mask_odd, bist_mask_even}})
  );

  // Capture at the pins; data of a read at edge e is here after edge e+1
  if (CAPTURE_GATED) begin : g_gated
    logic read_strobe;
    logic capture_enable;

    // Open the capture gates for the edge after a read, functional or BIST
    always_ff @(posedge clk) begin
      read_strobe <= read_enable | bist_read;
    end

`ifdef ROSEFINCH_CAPTURE_OPEN
    assign capture_enable = 1'b1;
`else
    assign capture_enable = read_strobe;
`endif

    // Hold the data until the next read, one gate for each group of
    // neighbouring pins
    for (genvar group = 0; group < 32 / CAPTURE_GROUP; group++) begin : g_capture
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
  end else begin : g_free
    always_ff @(posedge clk) begin
      read_data <= macro_dout;
    end
  end

  // The macro leaves a same-cycle read and write of one address undefined
  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address))
      else $error("read and write of address %0d in one cycle", read_address);
  end

  // Check that BIST_EN switches only with both ports idle at the last edge that
  // sees its old value, the first edge that sees the new one and the next
  assign port_active = {write_enable | bist_write, read_enable | bist_read};

  assert property (@(posedge clk) disable iff (scan_mode)
                   macro_bist_en != $past(macro_bist_en) |-> $past(port_active) == 2'b00 && port_active == 2'b00)
    else $error("BIST_EN switched to %0b with port A or B enabled", macro_bist_en);

  assert property (@(posedge clk) disable iff (scan_mode)
                   macro_bist_en != $past(macro_bist_en) |=> port_active == 2'b00)
    else $error("port A or B enabled in the cycle after BIST_EN switched");

endmodule
