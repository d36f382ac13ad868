// Rosefinch block body

  logic         core_block_n;
  logic         core_clear_n;
  logic         compute_block_n;
  logic         compute_clear_n;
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
  logic [COLUMN_BITS-1:0] column_index;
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
  logic         mbist_start;
  logic         mbist_check;
  logic [2:0]   mbist_check_memory;
  logic [5:0]   mbist_check_bit;
  logic [8:0]   mbist_check_address;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic [2:0]   mbist_fail_memory;
  logic [5:0]   mbist_fail_bit;
  logic [8:0]   mbist_fail_address;
  logic         mbist_hold;
  logic         decode_hold;
  logic [91:0]  decode_word;
  logic         decode_flush;
  logic [20:0]  mbist_command;
  logic [20:0]  lane_command;
  logic [19:0]  lane_result;
  logic [19:0]  mbist_result;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Synchronize the reset, and hold the compute path through a memory test
  reset_sync u_core_reset (
    .clk          (clk),
    .raw_rst_n    (rst_n),
    .scan_mode    (scan_mode),
    .hold         (mbist_hold),
    .block_n      (core_block_n),
    .clear_n      (core_clear_n),
    .held_block_n (compute_block_n),
    .held_clear_n (compute_clear_n)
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

  // Take no pixel and no flush while a memory test runs
  for (genvar h = 0; h < 4; h++) begin : g_head
    assign decode_word[23*h +: 23] = {pix_word[23*h+21 +: 2], pix_word[23*h+20] & ~decode_hold, pix_word[23*h +: 20]};
  end

  assign decode_flush = flush & ~decode_hold;

  // Compute path
  front_end #(
    .COLUMN_BITS (COLUMN_BITS),
    .LB_BANKS    (LB_BANKS)
  ) u_front_end (
    .clk                (clk),
    .rst_n              (compute_clear_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .mbist_clear_n      (core_clear_n),
    .mbist_block_n      (core_block_n),
    .mbist_command_in   (mbist_command),
    .mbist_command_out  (lane_command),
    .mbist_result_in    (lane_result),
    .mbist_result_out   (mbist_result),
    .pix_word           (decode_word),
    .select_head        (select_head),
    .select_slot        (select_slot),
    .band_rows          (band_rows),
    .flush              (decode_flush),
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
    .WINDOW_W    (WINDOW_W),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_lane (
    .clk                (clk),
    .rst_n              (compute_clear_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .mbist_clear_n      (core_clear_n),
    .mbist_block_n      (core_block_n),
    .mbist_command_in   (lane_command),
    .mbist_result_out   (lane_result),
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
    .rst_n         (compute_clear_n),
    .block_n       (compute_block_n),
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
    .WINDOW_W    (WINDOW_W),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_register_file (
    .clk                 (clk),
    .rst_n               (core_clear_n),
    .scan_en             (scan_en),
    .access              (access),
    .write               (access_write),
    .address             (access_address),
    .write_data          (access_data),
    .read_data           (read_data),
    .overrun_event       (overrun_event),
    .row_long_event      (row_long_event),
    .drop_event          (drop_event),
    .flushing            (flushing),
    .waiting             (waiting),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_fail_memory   (mbist_fail_memory),
    .mbist_fail_bit      (mbist_fail_bit),
    .mbist_fail_address  (mbist_fail_address),
    .select_head         (select_head),
    .select_slot         (select_slot),
    .band_rows           (band_rows),
    .band_table          (band_table),
    .flush               (flush),
    .mbist_start         (mbist_start),
    .mbist_check         (mbist_check),
    .mbist_check_memory  (mbist_check_memory),
    .mbist_check_bit     (mbist_check_bit),
    .mbist_check_address (mbist_check_address)
  );

  // Memory test
  mbist_sequencer #(
    .LB_BANKS (LB_BANKS)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (core_clear_n),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .check         (mbist_check),
    .check_memory  (mbist_check_memory),
    .check_bit     (mbist_check_bit),
    .check_address (mbist_check_address),
    .result        (mbist_result),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail_memory   (mbist_fail_memory),
    .fail_bit      (mbist_fail_bit),
    .fail_address  (mbist_fail_address),
    .hold          (mbist_hold),
    .decode_hold   (decode_hold),
    .command       (mbist_command)
  );
