// Head select and position issue
module pixel_issue #(
  parameter int COLUMN_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [91:0] pix_word,
  input  logic [1:0]  select_head,
  input  logic [1:0]  select_slot,
  input  logic [9:0]  band_rows,
  input  logic        flush,
  output logic        issue_valid,
  output logic        issue_present,
  output logic [9:0]  issue_camera1,
  output logic [9:0]  issue_camera2,
  output logic        issue_line_start,
  output logic        issue_frame_start,
  output logic [COLUMN_BITS-1:0] issue_column,
  output logic [1:0]  issue_slot,
  output logic [3:0]  issue_band,
  output logic [2:0]  issue_rows_above,
  output logic [1:0]  issue_row_phase,
  output logic        overrun_event,
  output logic        row_long_event,
  output logic        flushing,
  output logic        waiting
);

  localparam logic [8:0] FLUSH_POSITIONS = 9'd257;

  // Pixel with its place in the frame
  typedef struct packed {
    logic [9:0] camera1;
    logic [9:0] camera2;
    logic       line_start;
    logic       frame_start;
    logic [COLUMN_BITS-1:0] column;
    logic [1:0] slot;
    logic [3:0] band;
    logic [2:0] rows_above;
    logic [1:0] row_phase;
  } pixel_t;

  logic [1:0]  active_head;
  logic        waiting_flag;
  logic [3:0]  timer;
  logic [8:0]  flush_count;
  logic        buffer_full;
  pixel_t      buffer;

  logic [1:0]  frame_slot;
  logic [9:0]  band_last_row;
  logic [9:0]  band_row;
  logic [3:0]  band;
  logic [2:0]  rows_above;
  logic [1:0]  row_phase;
  logic [COLUMN_BITS:0] column_count;

  logic [22:0] pending_field;
  logic [22:0] active_field;
  logic        waiting_now;
  logic        buffer_now;
  logic [8:0]  flush_now;
  logic        switch_open;
  logic        start_taken;
  logic        normal_taken;
  logic [22:0] taken_field;
  logic        taken_line_start;
  logic        taken_frame_start;
  logic        carried_line_start;
  logic        carried_frame_start;
  logic        too_long;
  logic        taken;
  logic        buffer_held;
  logic [8:0]  flush_left;
  logic        timer_done;
  logic        issue_buffer;
  logic        issue_taken;
  logic        issue_empty;
  logic        issue;
  logic        buffer_load;
  logic        drop;
  logic        accepted;
  logic        reload_frame;
  logic [9:0]  band_limit;
  logic        band_wrap;
  pixel_t      taken_pixel;
  pixel_t      issued_pixel;

  logic        buffer_clk;
  logic        frame_clk;
  logic        issue_clk;
  logic        carry_clk;

  // Pick the head fields
  always_comb begin
    case (select_head)
      2'd0:    pending_field = pix_word[22:0];
      2'd1:    pending_field = pix_word[45:23];
      2'd2:    pending_field = pix_word[68:46];
      default: pending_field = pix_word[91:69];
    endcase
  end

  always_comb begin
    case (active_head)
      2'd0:    active_field = pix_word[22:0];
      2'd1:    active_field = pix_word[45:23];
      2'd2:    active_field = pix_word[68:46];
      default: active_field = pix_word[91:69];
    endcase
  end

  // A flush write acts on the state of its own cycle
  assign waiting_now = waiting_flag | flush;
  assign buffer_now = buffer_full & ~flush;
  assign flush_now = flush ? FLUSH_POSITIONS : flush_count;

  // Select the arriving pixel
  assign switch_open = waiting_now | (select_head != active_head);
  assign start_taken = switch_open & pending_field[20] & pending_field[22];
  assign normal_taken = ~start_taken & ~waiting_now & active_field[20];
  assign taken_field = start_taken ? pending_field : active_field;
  assign taken_frame_start = taken_field[22] | carried_frame_start;
  assign taken_line_start = taken_field[21] | taken_field[22] | carried_line_start;
  assign too_long = normal_taken & ~taken_line_start & column_count[COLUMN_BITS];
  assign taken = (start_taken | normal_taken) & ~too_long;

  // A new frame of the pending head empties the buffer and ends a flush
  assign buffer_held = buffer_now & ~start_taken;
  assign flush_left = start_taken ? 9'd0 : flush_now;

  // Decide the issue
  assign timer_done = timer[3];
  assign issue_buffer = timer_done & buffer_held;
  assign issue_taken = timer_done & ~buffer_held & taken;
  assign issue_empty = timer_done & ~buffer_held & ~taken & (flush_left != 9'd0);
  assign issue = issue_buffer | issue_taken | issue_empty;
  assign buffer_load = taken & (timer_done ? buffer_held : ~buffer_held);
  assign drop = taken & ~timer_done & buffer_held;
  assign accepted = issue_taken | buffer_load;

  // Take the slot and band height at a frame start of the selected head
  assign reload_frame = taken_frame_start & (start_taken | (active_head == select_head));
  assign band_limit = (band_rows == 10'd0) ? 10'd0 : band_rows - 10'd1;
  assign band_wrap = band_row == band_last_row;

  // Place the taken pixel in its frame
  always_comb begin
    taken_pixel.camera1 = taken_field[9:0];
    taken_pixel.camera2 = taken_field[19:10];
    taken_pixel.line_start = taken_line_start;
    taken_pixel.frame_start = taken_frame_start;
    taken_pixel.column = column_count[COLUMN_BITS-1:0];
    taken_pixel.slot = frame_slot;
    taken_pixel.band = band;
    taken_pixel.rows_above = rows_above;
    taken_pixel.row_phase = row_phase;
    if (taken_frame_start) begin
      taken_pixel.column = '0;
      taken_pixel.band = 4'd0;
      taken_pixel.rows_above = 3'd0;
      taken_pixel.row_phase = 2'd0;
      if (reload_frame) begin
        taken_pixel.slot = select_slot;
      end
    end else if (taken_line_start) begin
      taken_pixel.column = '0;
      taken_pixel.row_phase = row_phase + 2'd1;
      if (rows_above != 3'd4) begin
        taken_pixel.rows_above = rows_above + 3'd1;
      end
      if (band_wrap && band != 4'd15) begin
        taken_pixel.band = band + 4'd1;
      end
    end
  end

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_head <= 2'd0;
      waiting_flag <= 1'b1;
      timer <= 4'd8;
      flush_count <= 9'd0;
      buffer_full <= 1'b0;
    end else begin
      if (start_taken) begin
        active_head <= select_head;
      end
      waiting_flag <= waiting_now & ~start_taken;
      // Count this cycle already, so that the next issue can follow 8 cycles later
      if (issue) begin
        timer <= 4'd1;
      end else if (!timer_done) begin
        timer <= timer + 4'd1;
      end
      flush_count <= issue_empty ? flush_left - 9'd1 : flush_left;
      buffer_full <= buffer_load | (buffer_held & ~issue_buffer);
    end
  end

  // One-pixel buffer
  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= taken_pixel;
    end
  end

  // Carry a dropped start
  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_line_start <= 1'b0;
      carried_frame_start <= 1'b0;
    end else begin
      carried_line_start <= drop & taken_line_start;
      carried_frame_start <= drop & taken_frame_start;
    end
  end

  // Frame and row counters
  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (accepted || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= 2'd0;
      band_last_row <= 10'd0;
      band_row <= 10'd0;
      band <= 4'd0;
      rows_above <= 3'd0;
      row_phase <= 2'd0;
      column_count <= '0;
    end else begin
      frame_slot <= taken_pixel.slot;
      band <= taken_pixel.band;
      rows_above <= taken_pixel.rows_above;
      row_phase <= taken_pixel.row_phase;
      column_count <= {1'b0, taken_pixel.column} + 1'b1;
      if (reload_frame) begin
        band_last_row <= band_limit;
      end
      if (taken_frame_start) begin
        band_row <= 10'd0;
      end else if (taken_line_start) begin
        band_row <= band_wrap ? 10'd0 : band_row + 10'd1;
      end
    end
  end

  // Issue register
  always_comb begin
    issued_pixel = '0;
    if (issue_buffer) begin
      issued_pixel = buffer;
    end else if (issue_taken) begin
      issued_pixel = taken_pixel;
    end
  end

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_present <= 1'b0;
      issue_camera1 <= 10'd0;
      issue_camera2 <= 10'd0;
      issue_line_start <= 1'b0;
      issue_frame_start <= 1'b0;
      issue_column <= '0;
      issue_slot <= 2'd0;
      issue_band <= 4'd0;
      issue_rows_above <= 3'd0;
      issue_row_phase <= 2'd0;
    end else begin
      issue_present <= ~issue_empty;
      issue_camera1 <= issued_pixel.camera1;
      issue_camera2 <= issued_pixel.camera2;
      issue_line_start <= issued_pixel.line_start;
      issue_frame_start <= issued_pixel.frame_start;
      issue_column <= issued_pixel.column;
      issue_slot <= issued_pixel.slot;
      issue_band <= issued_pixel.band;
      issue_rows_above <= issued_pixel.rows_above;
      issue_row_phase <= issued_pixel.row_phase;
    end
  end

  // Pulses and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      overrun_event <= 1'b0;
      row_long_event <= 1'b0;
    end else begin
      issue_valid <= issue;
      overrun_event <= drop;
      row_long_event <= too_long;
    end
  end

  assign flushing = flush_count != 9'd0;
  assign waiting = waiting_flag | (select_head != active_head);

endmodule
