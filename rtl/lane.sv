// Matching lane
module lane #(
  parameter int WINDOW_W = 6,
  parameter int COLUMN_BITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         mbist_clear_n,
  input  logic         mbist_block_n,
  input  logic [20:0]  mbist_command_in,
  output logic [19:0]  mbist_result_out,
  input  logic         column_valid,
  input  logic         column_present,
  input  logic         column_line_start,
  input  logic         column_frame_start,
  input  logic [COLUMN_BITS-1:0] column_index,
  input  logic [39:0]  column_data,
  input  logic [11:0]  column_phase,
  input  logic [1:0]   column_slot,
  input  logic [3:0]   column_band,
  input  logic [511:0] band_table,
  output logic         result_valid,
  output logic [31:0]  result_word
);

  // Slice 1 holds the newer half of the window columns
  localparam int COLUMNS0 = WINDOW_W / 2;
  localparam int COLUMNS1 = WINDOW_W - COLUMNS0;

  logic [WINDOW_W-1:0] window_mask;
  logic                reference_load;
  logic                candidate_load;
  logic                reference_energy_load;
  logic                candidate_energy_load;
  logic                energy_load;
  logic                job_begin;
  logic                row_begin;
  logic [3:0]          row_band;
  logic                job_present;
  logic [COLUMN_BITS-1:0] job_column;
  logic [7:0]          job_index;
  logic                job_warm;
  logic                reference_write;

  logic                entry_write_enable;
  logic [7:0]          entry_write_address;
  logic [31:0]         entry_write_data;
  logic [31:0]         entry_write_mask;
  logic                entry_read_enable;
  logic [31:0]         entry_read_data;

  logic                reference_read_enable;
  logic [7:0]          reference_read_address;
  logic [2:0]          candidate_order;
  logic                best_read_enable;
  logic [7:0]          best_read_address;
  logic [31:0]         best_read_data;
  logic                best_write_enable;
  logic [7:0]          best_write_address;
  logic [31:0]         best_write_data;
  logic                scored_request;
  logic [7:0]          scored_index;

  logic [39:0]         column_between;
  logic [39:0]         column_unused;
  logic [63:0]         reference_word0;
  logic [63:0]         reference_word1;
  logic [63:0]         candidate_window0;
  logic [63:0]         candidate_window1;
  logic [9:0]          reference_energy0;
  logic [9:0]          reference_energy1;
  logic [9:0]          candidate_energy0;
  logic [9:0]          candidate_energy1;
  logic [63:0]         reference_data0;
  logic [63:0]         reference_data1;
  logic [10:0]         correlation0;
  logic [10:0]         correlation1;

  logic [20:0]         channel2_command;
  logic [20:0]         channel3_command;
  logic [19:0]         channel2_result;
  logic [19:0]         channel3_result;
  logic                ref_enable [2];
  logic [1:0]          ref_read [2];
  logic [1:0]          ref_write [2];
  logic [7:0]          ref_address [2];
  logic                ref_data_even [2];
  logic                ref_data_odd [2];
  logic                ref_mask_even [2];
  logic                ref_mask_odd [2];
  logic                pend_enable;
  logic [1:0]          pend_read;
  logic [1:0]          pend_write;
  logic [7:0]          pend_address;
  logic                pend_data_even;
  logic                pend_data_odd;
  logic                pend_mask_even;
  logic                pend_mask_odd;

  job_control #(
    .WINDOW_W    (WINDOW_W),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_job_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .column_valid          (column_valid),
    .column_present        (column_present),
    .column_line_start     (column_line_start),
    .column_frame_start    (column_frame_start),
    .column_index          (column_index),
    .column_phase          (column_phase),
    .column_slot           (column_slot),
    .column_band           (column_band),
    .reference_energy0     (reference_energy0),
    .reference_energy1     (reference_energy1),
    .scored_request        (scored_request),
    .scored_index          (scored_index),
    .window_mask           (window_mask),
    .reference_load        (reference_load),
    .candidate_load        (candidate_load),
    .reference_energy_load (reference_energy_load),
    .candidate_energy_load (candidate_energy_load),
    .energy_load           (energy_load),
    .job_begin             (job_begin),
    .row_begin             (row_begin),
    .row_band              (row_band),
    .job_present           (job_present),
    .job_column            (job_column),
    .job_index             (job_index),
    .job_warm              (job_warm),
    .reference_write       (reference_write),
    .entry_write_enable    (entry_write_enable),
    .entry_write_address   (entry_write_address),
    .entry_write_data      (entry_write_data),
    .entry_write_mask      (entry_write_mask)
  );

  candidate_generator #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_candidate_generator (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .job_begin              (job_begin),
    .row_begin              (row_begin),
    .row_band               (row_band),
    .band_table             (band_table),
    .job_present            (job_present),
    .job_column             (job_column),
    .job_index              (job_index),
    .job_warm               (job_warm),
    .reference_read_enable  (reference_read_enable),
    .reference_read_address (reference_read_address),
    .candidate_order        (candidate_order),
    .best_read_enable       (best_read_enable),
    .best_read_address      (best_read_address),
    .entry_read_enable      (entry_read_enable)
  );

  // Pass the column stream through slice 1 into slice 0
  window_former #(
    .COLUMNS (COLUMNS1)
  ) u_window_former1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .shift                 (column_valid),
    .column_in             (column_data),
    .column_out            (column_between),
    .mask                  (window_mask[WINDOW_W-1:COLUMNS0]),
    .reference_load        (reference_load),
    .candidate_load        (candidate_load),
    .reference_energy_load (reference_energy_load),
    .candidate_energy_load (candidate_energy_load),
    .reference_word        (reference_word1),
    .candidate_window      (candidate_window1),
    .reference_energy      (reference_energy1),
    .candidate_energy      (candidate_energy1)
  );

  window_former #(
    .COLUMNS (COLUMNS0)
  ) u_window_former0 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .shift                 (column_valid),
    .column_in             (column_between),
    .column_out            (column_unused),
    .mask                  (window_mask[COLUMNS0-1:0]),
    .reference_load        (reference_load),
    .candidate_load        (candidate_load),
    .reference_energy_load (reference_energy_load),
    .candidate_energy_load (candidate_energy_load),
    .reference_word        (reference_word0),
    .candidate_window      (candidate_window0),
    .reference_energy      (reference_energy0),
    .candidate_energy      (candidate_energy0)
  );

  // Store reference windows, two memories a slice
  sram_2p_256x32 u_ref0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (reference_read_enable),
    .read_address   (reference_read_address),
    .read_data      (reference_data0[31:0]),
    .write_enable   (reference_write),
    .write_address  (job_index),
    .write_data     (reference_word0[31:0]),
    .write_mask     ('1),
    .bist_enable    (ref_enable[0]),
    .bist_read      (ref_read[0][0]),
    .bist_write     (ref_write[0][0]),
    .bist_address   (ref_address[0]),
    .bist_data_even (ref_data_even[0]),
    .bist_data_odd  (ref_data_odd[0]),
    .bist_mask_even (ref_mask_even[0]),
    .bist_mask_odd  (ref_mask_odd[0])
  );

  sram_2p_256x32 u_ref1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (reference_read_enable),
    .read_address   (reference_read_address),
    .read_data      (reference_data0[63:32]),
    .write_enable   (reference_write),
    .write_address  (job_index),
    .write_data     (reference_word0[63:32]),
    .write_mask     ('1),
    .bist_enable    (ref_enable[0]),
    .bist_read      (ref_read[0][1]),
    .bist_write     (ref_write[0][1]),
    .bist_address   (ref_address[0]),
    .bist_data_even (ref_data_even[0]),
    .bist_data_odd  (ref_data_odd[0]),
    .bist_mask_even (ref_mask_even[0]),
    .bist_mask_odd  (ref_mask_odd[0])
  );

  sram_2p_256x32 u_ref2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (reference_read_enable),
    .read_address   (reference_read_address),
    .read_data      (reference_data1[31:0]),
    .write_enable   (reference_write),
    .write_address  (job_index),
    .write_data     (reference_word1[31:0]),
    .write_mask     ('1),
    .bist_enable    (ref_enable[1]),
    .bist_read      (ref_read[1][0]),
    .bist_write     (ref_write[1][0]),
    .bist_address   (ref_address[1]),
    .bist_data_even (ref_data_even[1]),
    .bist_data_odd  (ref_data_odd[1]),
    .bist_mask_even (ref_mask_even[1]),
    .bist_mask_odd  (ref_mask_odd[1])
  );

  sram_2p_256x32 u_ref3 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (reference_read_enable),
    .read_address   (reference_read_address),
    .read_data      (reference_data1[63:32]),
    .write_enable   (reference_write),
    .write_address  (job_index),
    .write_data     (reference_word1[63:32]),
    .write_mask     ('1),
    .bist_enable    (ref_enable[1]),
    .bist_read      (ref_read[1][1]),
    .bist_write     (ref_write[1][1]),
    .bist_address   (ref_address[1]),
    .bist_data_even (ref_data_even[1]),
    .bist_data_odd  (ref_data_odd[1]),
    .bist_mask_even (ref_mask_even[1]),
    .bist_mask_odd  (ref_mask_odd[1])
  );

  // Memory test of REF0 to REF3, two memories a collar
  mbist_collar #(
    .FIRST_MEMORY (1),
    .MEMORIES     (2),
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_ref_collar0 (
    .clk            (clk),
    .rst_n          (mbist_clear_n),
    .block_n        (mbist_block_n),
    .scan_en        (scan_en),
    .command_in     (mbist_command_in),
    .command_out    (channel2_command),
    .result_in      (channel2_result),
    .result_out     (mbist_result_out),
    .bist_enable    (ref_enable[0]),
    .bist_read      (ref_read[0]),
    .bist_write     (ref_write[0]),
    .bist_address   (ref_address[0]),
    .bist_data_even (ref_data_even[0]),
    .bist_data_odd  (ref_data_odd[0]),
    .bist_mask_even (ref_mask_even[0]),
    .bist_mask_odd  (ref_mask_odd[0]),
    .read_data      (reference_data0)
  );

  mbist_collar #(
    .FIRST_MEMORY (3),
    .MEMORIES     (2),
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_ref_collar1 (
    .clk            (clk),
    .rst_n          (mbist_clear_n),
    .block_n        (mbist_block_n),
    .scan_en        (scan_en),
    .command_in     (channel2_command),
    .command_out    (channel3_command),
    .result_in      (channel3_result),
    .result_out     (channel2_result),
    .bist_enable    (ref_enable[1]),
    .bist_read      (ref_read[1]),
    .bist_write     (ref_write[1]),
    .bist_address   (ref_address[1]),
    .bist_data_even (ref_data_even[1]),
    .bist_data_odd  (ref_data_odd[1]),
    .bist_mask_even (ref_mask_even[1]),
    .bist_mask_odd  (ref_mask_odd[1]),
    .read_data      (reference_data1)
  );

  lane_slice #(
    .ELEMENTS (5 * COLUMNS0)
  ) u_lane_slice0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_enable      (reference_read_enable),
    .reference_data   (reference_data0),
    .candidate_window (candidate_window0),
    .correlation      (correlation0)
  );

  lane_slice #(
    .ELEMENTS (5 * COLUMNS1)
  ) u_lane_slice1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_enable      (reference_read_enable),
    .reference_data   (reference_data1),
    .candidate_window (candidate_window1),
    .correlation      (correlation1)
  );

  lane_back_end u_lane_back_end (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .candidate_valid    (reference_read_enable),
    .candidate_order    (candidate_order),
    .candidate_index    (reference_read_address),
    .energy_load        (energy_load),
    .candidate_energy0  (candidate_energy0),
    .candidate_energy1  (candidate_energy1),
    .correlation0       (correlation0),
    .correlation1       (correlation1),
    .best_read_data     (best_read_data),
    .best_write_enable  (best_write_enable),
    .best_write_address (best_write_address),
    .best_write_data    (best_write_data),
    .scored_request     (scored_request),
    .scored_index       (scored_index)
  );

  // Store pending entries and best candidates
  // Clock the capture registers only after a read
  sram_2p_256x32 #(
    .CAPTURE_GATED (1'b1)
  ) u_pend0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (entry_read_enable),
    .read_address   (best_read_address),
    .read_data      (entry_read_data),
    .write_enable   (entry_write_enable),
    .write_address  (entry_write_address),
    .write_data     (entry_write_data),
    .write_mask     (entry_write_mask),
    .bist_enable    (pend_enable),
    .bist_read      (pend_read[0]),
    .bist_write     (pend_write[0]),
    .bist_address   (pend_address),
    .bist_data_even (pend_data_even),
    .bist_data_odd  (pend_data_odd),
    .bist_mask_even (pend_mask_even),
    .bist_mask_odd  (pend_mask_odd)
  );

  sram_2p_256x32 u_pend1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .read_enable    (best_read_enable),
    .read_address   (best_read_address),
    .read_data      (best_read_data),
    .write_enable   (best_write_enable),
    .write_address  (best_write_address),
    .write_data     (best_write_data),
    .write_mask     ('1),
    .bist_enable    (pend_enable),
    .bist_read      (pend_read[1]),
    .bist_write     (pend_write[1]),
    .bist_address   (pend_address),
    .bist_data_even (pend_data_even),
    .bist_data_odd  (pend_data_odd),
    .bist_mask_even (pend_mask_even),
    .bist_mask_odd  (pend_mask_odd)
  );

  // Memory test of PEND0 and PEND1
  mbist_collar #(
    .FIRST_MEMORY (5),
    .MEMORIES     (2),
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_pend_collar (
    .clk            (clk),
    .rst_n          (mbist_clear_n),
    .block_n        (mbist_block_n),
    .scan_en        (scan_en),
    .command_in     (channel3_command),
    .command_out    (),
    .result_in      (20'd0),
    .result_out     (channel3_result),
    .bist_enable    (pend_enable),
    .bist_read      (pend_read),
    .bist_write     (pend_write),
    .bist_address   (pend_address),
    .bist_data_even (pend_data_even),
    .bist_data_odd  (pend_data_odd),
    .bist_mask_even (pend_mask_even),
    .bist_mask_odd  (pend_mask_odd),
    .read_data      ({best_read_data, entry_read_data})
  );

  finalize u_finalize (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .entry_read_enable (entry_read_enable),
    .entry_read_data   (entry_read_data),
    .best_read_data    (best_read_data),
    .result_valid      (result_valid),
    .result_word       (result_word)
  );

endmodule
