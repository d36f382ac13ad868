// Rosefinch structured-light decoder
module rosefinch #(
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

  logic         core_block_n;
  logic         core_clear_n;
  logic [91:0]  pix_word;
  logic [31:0]  res_middle;
  logic         res_replace;
  logic [31:0]  res_merged;
  logic [1:0]   select_head;
  logic [1:0]   select_slot;
  logic [9:0]   band_rows;
  logic [511:0] band_table;
  logic         flush;
  logic         column_valid;
  logic         column_present;
  logic         column_line_start;
  logic         column_frame_start;
  logic [9:0]   column_index;
  logic [39:0]  column_data;
  logic [11:0]  column_phase;
  logic [1:0]   column_slot;
  logic [3:0]   column_band;
  logic         overrun_event;
  logic         row_long_event;
  logic         drop_event;
  logic         flushing;
  logic         waiting;
  logic         result_valid;
  logic [31:0]  result_word;
  logic         access;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_data;
  logic [31:0]  read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .scan_mode (scan_mode),
    .block_n   (core_block_n),
    .clear_n   (core_clear_n)
  );

  // Through buses
  through_pipe #(
    .WIDTH (92)
  ) u_pix_pipe (
    .clk          (clk),
    .bus_in       (pix_in),
    .replace      (1'b0),
    .replace_data (92'd0),
    .west_data    (pix_word),
    .middle_data  (),
    .bus_out      (pix_out)
  );

  through_pipe #(
    .WIDTH (32)
  ) u_res_pipe (
    .clk          (clk),
    .bus_in       (res_in),
    .replace      (res_replace),
    .replace_data (res_merged),
    .west_data    (),
    .middle_data  (res_middle),
    .bus_out      (res_out)
  );

  // Compute path
  front_end u_front_end (
    .clk                (clk),
    .rst_n              (core_clear_n),
    .scan_en            (scan_en),
    .pix_word           (pix_word),
    .select_head        (select_head),
    .select_slot        (select_slot),
    .band_rows          (band_rows),
    .flush              (flush),
    .column_valid       (column_valid),
    .column_present     (column_present),
    .column_line_start  (column_line_start),
    .column_frame_start (column_frame_start),
    .column_index       (column_index),
    .column_data        (column_data),
    .column_phase       (column_phase),
    .column_slot        (column_slot),
    .column_band        (column_band),
    .overrun_event      (overrun_event),
    .row_long_event     (row_long_event),
    .flushing           (flushing),
    .waiting            (waiting)
  );

  lane #(
    .WINDOW_W (WINDOW_W)
  ) u_lane (
    .clk                (clk),
    .rst_n              (core_clear_n),
    .scan_en            (scan_en),
    .column_valid       (column_valid),
    .column_present     (column_present),
    .column_line_start  (column_line_start),
    .column_frame_start (column_frame_start),
    .column_index       (column_index),
    .column_data        (column_data),
    .column_phase       (column_phase),
    .column_slot        (column_slot),
    .column_band        (column_band),
    .band_table         (band_table),
    .result_valid       (result_valid),
    .result_word        (result_word)
  );

  result_merger u_merger (
    .clk           (clk),
    .rst_n         (core_clear_n),
    .block_n       (core_block_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .passing_slot  (res_middle[31:30]),
    .passing_valid (res_middle[29]),
    .replace       (res_replace),
    .merged_word   (res_merged),
    .drop_event    (drop_event)
  );

  // Registers
  register_bridge u_bridge (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .core_block_n   (core_block_n),
    .core_clear_n   (core_clear_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  register_file #(
    .WINDOW_W (WINDOW_W)
  ) u_register_file (
    .clk            (clk),
    .rst_n          (core_clear_n),
    .scan_en        (scan_en),
    .access         (access),
    .write          (access_write),
    .address        (access_address),
    .write_data     (access_data),
    .read_data      (read_data),
    .overrun_event  (overrun_event),
    .row_long_event (row_long_event),
    .drop_event     (drop_event),
    .flushing       (flushing),
    .waiting        (waiting),
    .select_head    (select_head),
    .select_slot    (select_slot),
    .band_rows      (band_rows),
    .band_table     (band_table),
    .flush          (flush)
  );

endmodule
