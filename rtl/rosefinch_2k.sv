// Rosefinch decoder for 2,048-pixel rows
module rosefinch_2k #(
  parameter int WINDOW_W = 6
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [91:0] pix_in,
  output logic [91:0] pix_out,
  input  logic [31:0] res_in,
  output logic [31:0] res_out,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Rows of up to 2,048 pixels, LB in two banks
  localparam int COLUMN_BITS = 11;
  localparam int LB_BANKS = 2;

`include "rosefinch_body.svh"

endmodule
