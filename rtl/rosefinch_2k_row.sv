// Row of four decoders for 2,048-pixel rows
module rosefinch_2k_row (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [91:0]  pix_in,
  output logic [91:0]  pix_out,
  input  logic [31:0]  res_in,
  output logic [31:0]  res_out,
  input  logic [3:0]   reg_req,
  input  logic [3:0]   reg_we,
  input  logic [31:0]  reg_addr,
  input  logic [127:0] reg_wdata,
  output logic [3:0]   reg_ack,
  output logic [127:0] reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

`define ROW_BLOCK rosefinch_2k
`include "rosefinch_row_body.svh"
`undef ROW_BLOCK

endmodule
