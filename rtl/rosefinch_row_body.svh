// Rosefinch row body

  logic [4:0][91:0] pix_link;
  logic [4:0][31:0] res_link;

  // Chain the buses from west to east
  assign pix_link[0] = pix_in;
  assign res_link[0] = res_in;
  assign pix_out = pix_link[4];
  assign res_out = res_link[4];

  `ROW_BLOCK u_block0 (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_in    (pix_link[0]),
    .pix_out   (pix_link[1]),
    .res_in    (res_link[0]),
    .res_out   (res_link[1]),
    .reg_req   (reg_req[0]),
    .reg_we    (reg_we[0]),
    .reg_addr  (reg_addr[7:0]),
    .reg_wdata (reg_wdata[31:0]),
    .reg_ack   (reg_ack[0]),
    .reg_rdata (reg_rdata[31:0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0])
  );

  `ROW_BLOCK u_block1 (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_in    (pix_link[1]),
    .pix_out   (pix_link[2]),
    .res_in    (res_link[1]),
    .res_out   (res_link[2]),
    .reg_req   (reg_req[1]),
    .reg_we    (reg_we[1]),
    .reg_addr  (reg_addr[15:8]),
    .reg_wdata (reg_wdata[63:32]),
    .reg_ack   (reg_ack[1]),
    .reg_rdata (reg_rdata[63:32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8])
  );

  `ROW_BLOCK u_block2 (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_in    (pix_link[2]),
    .pix_out   (pix_link[3]),
    .res_in    (res_link[2]),
    .res_out   (res_link[3]),
    .reg_req   (reg_req[2]),
    .reg_we    (reg_we[2]),
    .reg_addr  (reg_addr[23:16]),
    .reg_wdata (reg_wdata[95:64]),
    .reg_ack   (reg_ack[2]),
    .reg_rdata (reg_rdata[95:64]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16])
  );

  `ROW_BLOCK u_block3 (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_in    (pix_link[3]),
    .pix_out   (pix_link[4]),
    .res_in    (res_link[3]),
    .res_out   (res_link[4]),
    .reg_req   (reg_req[3]),
    .reg_we    (reg_we[3]),
    .reg_addr  (reg_addr[31:24]),
    .reg_wdata (reg_wdata[127:96]),
    .reg_ack   (reg_ack[3]),
    .reg_rdata (reg_rdata[127:96]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24])
  );
