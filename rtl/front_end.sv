// Front end
module front_end #(
  parameter int COLUMN_BITS = 10,
  parameter int LB_BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        mbist_clear_n,
  input  logic        mbist_block_n,
  input  logic [20:0] mbist_command_in,
  output logic [20:0] mbist_command_out,
  input  logic [19:0] mbist_result_in,
  output logic [19:0] mbist_result_out,
  input  logic [91:0] pix_word,
  input  logic [1:0]  select_head,
  input  logic [1:0]  select_slot,
  input  logic [9:0]  band_rows,
  input  logic        flush,
  output logic        column_valid,
  output logic        column_present,
  output logic        column_line_start,
  output logic        column_frame_start,
  output logic [COLUMN_BITS-1:0] column_index,
  output logic [39:0] column_data,
  output logic [11:0] column_phase,
  output logic [1:0]  column_slot,
  output logic [3:0]  column_band,
  output logic        overrun_event,
  output logic        row_long_event,
  output logic        flushing,
  output logic        waiting
);

  logic        issue_valid;
  logic        issue_present;
  logic [9:0]  issue_camera1;
  logic [9:0]  issue_camera2;
  logic        issue_line_start;
  logic        issue_frame_start;
  logic [COLUMN_BITS-1:0] issue_column;
  logic [1:0]  issue_slot;
  logic [3:0]  issue_band;
  logic [2:0]  issue_rows_above;
  logic [1:0]  issue_row_phase;

  logic        pixel_load;
  logic        history_ready;
  logic [79:0] camera1_history;
  logic [3:0]  camera1_residual;
  logic [3:0]  camera2_residual;
  logic [7:0]  residual_pair;
  logic [31:0] upper_rows;

  pixel_issue #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_pixel_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pix_word          (pix_word),
    .select_head       (select_head),
    .select_slot       (select_slot),
    .band_rows         (band_rows),
    .flush             (flush),
    .issue_valid       (issue_valid),
    .issue_present     (issue_present),
    .issue_camera1     (issue_camera1),
    .issue_camera2     (issue_camera2),
    .issue_line_start  (issue_line_start),
    .issue_frame_start (issue_frame_start),
    .issue_column      (issue_column),
    .issue_slot        (issue_slot),
    .issue_band        (issue_band),
    .issue_rows_above  (issue_rows_above),
    .issue_row_phase   (issue_row_phase),
    .overrun_event     (overrun_event),
    .row_long_event    (row_long_event),
    .flushing          (flushing),
    .waiting           (waiting)
  );

  // Filter both cameras
  assign pixel_load = issue_valid & issue_present;

  residual_filter u_camera1_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (pixel_load),
    .line_start (issue_line_start),
    .lane       (issue_column[2:0]),
    .pixel      (issue_camera1),
    .history    (camera1_history),
    .residual   (camera1_residual)
  );

  residual_filter u_camera2_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (pixel_load),
    .line_start (issue_line_start),
    .lane       (issue_column[2:0]),
    .pixel      (issue_camera2),
    .history    (),
    .residual   (camera2_residual)
  );

  assign residual_pair = {camera2_residual, camera1_residual};

  // Phase of camera 1, started once the history holds the pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ready <= 1'b0;
    end else begin
      history_ready <= issue_valid;
    end
  end

  phase_unit u_phase_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (history_ready),
    .present (issue_present),
    .history (camera1_history),
    .phase   (column_phase)
  );

  line_buffer #(
    .COLUMN_BITS (COLUMN_BITS),
    .LB_BANKS    (LB_BANKS)
  ) u_line_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .mbist_clear_n     (mbist_clear_n),
    .mbist_block_n     (mbist_block_n),
    .mbist_command_in  (mbist_command_in),
    .mbist_command_out (mbist_command_out),
    .mbist_result_in   (mbist_result_in),
    .mbist_result_out  (mbist_result_out),
    .issue             (issue_valid),
    .present           (issue_present),
    .column            (issue_column),
    .row_phase         (issue_row_phase),
    .residual_pair     (residual_pair),
    .upper_rows        (upper_rows)
  );

  column_stream #(
    .COLUMN_BITS (COLUMN_BITS)
  ) u_column_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue              (issue_valid),
    .present            (issue_present),
    .line_start         (issue_line_start),
    .frame_start        (issue_frame_start),
    .column             (issue_column),
    .slot               (issue_slot),
    .band               (issue_band),
    .rows_above         (issue_rows_above),
    .residual_pair      (residual_pair),
    .upper_rows         (upper_rows),
    .column_valid       (column_valid),
    .column_present     (column_present),
    .column_line_start  (column_line_start),
    .column_frame_start (column_frame_start),
    .column_index       (column_index),
    .column_data        (column_data),
    .column_slot        (column_slot),
    .column_band        (column_band)
  );

endmodule
