// Rosefinch reference model
module rosefinch_model #(
  parameter int WINDOW_W = 6,
  parameter int ROW_LENGTH = 1024
) (
  input logic        clk,
  input logic        rst_n,
  input logic [91:0] pix_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ELEMENTS = 5 * WINDOW_W;
  localparam int RING = 512;
  localparam int ROWS = 16;
  localparam int LB_BANKS = ROW_LENGTH / 1024;
  localparam int FLUSH_POSITIONS = 257;
  localparam int FINALIZE_DISTANCE = 255;
  localparam int LARGEST_OFFSET = 253;

  typedef struct {
    bit [9:0]   camera1;
    bit [9:0]   camera2;
    bit         frame_start;
    bit         line_start;
    int         column;
    int         row;
    int         row_serial;
    bit [1:0]   slot;
    int         band_rows;
  } pixel_t;

  // Results for the bench, oldest first
  logic [31:0] expected[$];
  int          expected_position[$];
  int          expected_column[$];
  int          expected_row[$];

  // Counters the bench reads
  int          positions_issued;
  int          pixels_issued;
  int          empty_issued;
  int          pixels_dropped;
  int          pixels_discarded;
  int          buffered_discarded;
  int          results_made;
  int          unspecified_hits;
  int          scored_candidates;
  int          matched_results;
  longint      confidence_sum;
  int          zero_beats_negative;
  int          positive_beats_zero;
  int          negative_after_zero;
  int          zero_energy_wins;
  int          frame_starts_dropped;
  int          frame_starts_buffered;
  int          frame_starts_behind_buffer;
  int          line_starts_dropped;
  int          starts_dropped_again;
  int          line_starts_carried;
  int          frame_starts_carried;
  int          carried_starts_replaced;
  realtime     last_issue_time;

  // Clock edges since power-up, and the times of the last two
  longint      edges;
  realtime     edge_time;
  realtime     previous_edge_time;

  // Register file
  bit [1:0]    select_head;
  bit [1:0]    select_slot;
  bit [9:0]    band_rows;
  bit [31:0]   band[16];
  bit          overrun;
  bit          drop;
  bit          row_long;

  // Issue state
  bit          waiting;
  bit [1:0]    active_head;
  int          flush_count;
  int          timer;
  bit          buffer_full;
  pixel_t      buffer;

  // Take-side frame and row state
  int          take_row;
  int          take_row_serial;
  int          take_count;
  bit [1:0]    take_slot;
  int          take_band_rows;
  bit          carried_line_start;
  bit          carried_frame_start;

  // Memory test
  int          test_cycles;
  bit          check;
  bit [2:0]    check_memory;
  bit [5:0]    check_bit;
  bit [8:0]    check_address;
  bit [31:0]   test_status;
  longint      test_start;
  longint      test_end;
  longint      status_edge[$];
  bit [31:0]   status_value[$];
  longint      control_edge[$];
  bit [31:0]   control_data[$];
  int          tests_started;
  int          starts_ignored;

  // Positions
  longint      next_position;
  longint      first_position;
  bit          position_pixel[RING];
  int          position_column[RING];
  int          position_row[RING];
  int          position_row_serial[RING];
  bit          position_frame_start[RING];
  bit          position_line_start[RING];
  bit [1:0]    position_slot[RING];
  bit [11:0]   position_phase[RING];
  int          position_band_rows[RING];
  int          reference[RING][ELEMENTS];
  int          reference_energy[RING];
  bit          scored[RING];
  int          best_correlation[RING];
  int          best_energy[RING];
  int          best_order[RING];

  // Rows, by row serial modulo ROWS
  int          row_tag[ROWS];
  int          row_length[ROWS];
  int          row_offset[ROWS][8];
  int          row_value1[ROWS][ROW_LENGTH];
  int          row_value2[ROWS][ROW_LENGTH];
  int          row_residual1[ROWS][ROW_LENGTH];
  int          row_residual2[ROWS][ROW_LENGTH];

  localparam int COSINE[8] = '{181, 128, 0, -128, -181, -128, 0, 128};
  localparam int SINE[8] = '{0, -128, -181, -128, 0, 128, 181, 128};
  localparam int ATAN[16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                              41, 20, 10, 5, 3, 1, 1, 0};

  // Clear the compute path, as a reset or the end of a memory test leaves it
  function automatic void clear_compute();
    waiting = 1;
    active_head = 0;
    flush_count = 0;
    timer = 8;
    buffer_full = 0;
    take_count = 0;
    take_row = 0;
    carried_line_start = 0;
    carried_frame_start = 0;
    first_position = next_position;
    foreach (row_tag[r]) row_tag[r] = -1;
  endfunction

  // Clear compute path and registers
  function automatic void clear_all();
    select_head = 0;
    select_slot = 0;
    band_rows = 10'd48;
    foreach (band[b]) band[b] = 0;
    overrun = 0;
    drop = 0;
    row_long = 0;
    check = 0;
    check_memory = 0;
    check_bit = 0;
    check_address = 0;
    test_start = -1;
    test_end = -1;
    control_edge.delete();
    control_data.delete();
    clear_compute();
  endfunction

  initial begin
    next_position = 0;
    unspecified_hits = 0;
    clear_counts();
    take_row_serial = 0;
    last_issue_time = 0;
    edges = 0;
    edge_time = 0;
    previous_edge_time = 0;
    test_cycles = 0;
    test_status = 0;
    status_edge.push_back(0);
    status_value.push_back(0);
    clear_all();
  end

  // Register access from the bench
  function automatic void write_register(input bit [7:0] address, input bit [31:0] data);
    case (address)
      8'h01: begin
        if (data[0]) begin
          buffer_full = 0;
          waiting = 1;
          flush_count = FLUSH_POSITIONS;
        end
      end
      8'h02: begin
        select_head = data[1:0];
        select_slot = data[5:4];
      end
      8'h03: band_rows = data[9:0];
      8'h04: begin
        if (data[0]) overrun = 0;
        if (data[1]) drop = 0;
        if (data[2]) row_long = 0;
      end

      // MBIST_CTRL acts at the edge that performs it, see schedule_control
      8'h05: ;
      default: begin
        if (address >= 8'h10 && address <= 8'h1f) band[address[3:0]] = data;
      end
    endcase
  endfunction

  // A read of MBIST_STATUS that is performed at a known edge shows the status after the edge before
  function automatic bit [31:0] read_register(input bit [7:0] address, input longint performed = -1);
    bit [31:0] data;
    data = 0;
    case (address)
      8'h00: data = 32'h5253_0000 + 32'(ROW_LENGTH / 1024) * 256 + WINDOW_W;
      8'h02: data = {26'd0, select_slot, 2'd0, select_head};
      8'h03: data = {22'd0, band_rows};
      8'h04: begin
        data[0] = overrun;
        data[1] = drop;
        data[2] = row_long;
        data[8] = flush_count > 0;
        data[9] = waiting || select_head != active_head;
      end
      8'h05: data = {7'd0, check_address, 2'd0, check_bit, 1'b0, check_memory, 2'd0, check, 1'b0};
      8'h06: data = performed < 0 ? test_status : status_after(performed - 1);
      default: begin
        if (address >= 8'h10 && address <= 8'h1f) data = band[address[3:0]];
      end
    endcase
    return data;
  endfunction

  // Start the counters again for another pass of a run; stimulus faults stay counted
  function automatic void clear_counts();
    positions_issued = 0;
    pixels_issued = 0;
    empty_issued = 0;
    pixels_dropped = 0;
    pixels_discarded = 0;
    buffered_discarded = 0;
    results_made = 0;
    scored_candidates = 0;
    matched_results = 0;
    confidence_sum = 0;
    zero_beats_negative = 0;
    positive_beats_zero = 0;
    negative_after_zero = 0;
    zero_energy_wins = 0;
    frame_starts_dropped = 0;
    frame_starts_buffered = 0;
    frame_starts_behind_buffer = 0;
    line_starts_dropped = 0;
    starts_dropped_again = 0;
    line_starts_carried = 0;
    frame_starts_carried = 0;
    carried_starts_replaced = 0;
    tests_started = 0;
    starts_ignored = 0;
  endfunction

  // Memory test: an MBIST_CTRL write that the block performs at a given clk edge
  function automatic void schedule_control(input longint performed, input bit [31:0] data);
    control_edge.push_back(performed);
    control_data.push_back(data);
  endfunction

  function automatic bit testing();
    return test_start >= 0 && edges <= test_end;
  endfunction

  function automatic void set_status(input bit [31:0] value);
    test_status = value;
    status_edge.push_back(edges);
    status_value.push_back(value);
  endfunction

  function automatic bit [31:0] status_after(input longint edge_number);
    for (int i = status_edge.size() - 1; i >= 0; i--) begin
      if (status_edge[i] <= edge_number) return status_value[i];
    end
    return 0;
  endfunction

  // Place that a self-check inverts, or none where it does not exist. Memory 7 is the second LB bank.
  function automatic bit check_place_exists();
    if (!check) return 0;
    if (check_memory == 7) return LB_BANKS > 1;
    if (check_memory == 0) return 1;
    return check_bit < 32 && check_address < 256;
  endfunction

  function automatic bit [31:0] test_result();
    bit [31:0] value;
    value = 0;
    value[1] = 1;
    if (check_place_exists()) begin
      value[6:4] = check_memory;
      value[13:8] = check_bit;
      value[24:16] = check_address;
    end else begin
      value[2] = 1;
    end
    return value;
  endfunction

  // Apply the writes and the end of a test at this edge. A write meets the status of the edge before.
  function automatic void step_test();
    bit [31:0] data;
    while (control_edge.size() > 0 && control_edge[0] <= edges) begin
      if (control_edge[0] < edges) $error("model: MBIST_CTRL write for edge %0d came late", control_edge[0]);
      void'(control_edge.pop_front());
      data = control_data.pop_front();
      if (test_status[0]) begin
        starts_ignored++;
      end else begin
        check = data[1];
        check_memory = data[6:4];
        check_bit = data[13:8];
        check_address = data[24:16];
        if (data[0]) begin
          if (test_cycles <= 0) $error("model: the length of the memory test is not set");
          test_start = edges;
          test_end = edges + test_cycles;
          tests_started++;
          set_status(1);
        end
      end
    end
    if (test_start >= 0 && edges == test_end) set_status(test_result());
  endfunction

  // Forget queued results, as the block does at a compute reset
  function automatic void forget_expected();
    expected.delete();
    expected_position.delete();
    expected_column.delete();
    expected_row.delete();
  endfunction

  function automatic int saturate_residual(input int difference);
    int shifted;
    shifted = difference >>> 6;
    if (shifted > 7) return 7;
    if (shifted < -8) return -8;
    return shifted;
  endfunction

  // Compute the 12-bit wrapped phase by CORDIC
  function automatic bit [11:0] cordic_phase(input int in_phase, input int quadrature);
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    bit [15:0] z;
    bit [11:0] q;
    if (in_phase < 0) begin
      x = 24'(-in_phase);
      y = 24'(-quadrature);
      z = 16'd32768;
    end else begin
      x = 24'(in_phase);
      y = 24'(quadrature);
      z = 16'd0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 16'(ATAN[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 16'(ATAN[i]);
      end
      x = x_next;
      y = y_next;
    end
    q = z[15:4];
    if (z[3:0] > 4'd8 || (z[3:0] == 4'd8 && q[0])) q = q + 12'd1;
    return q;
  endfunction

  // Form one camera's window of a pixel
  function automatic void form_window(input int row, input int row_serial,
                                      input int column, input int length, input bit second,
                                      output int window[ELEMENTS]);
    int line;
    int place;
    int serial;
    for (int r = 0; r < 5; r++) begin
      for (int j = 0; j < WINDOW_W; j++) begin
        line = row - 4 + r;
        place = column + 3 - WINDOW_W + j;
        serial = row_serial - 4 + r;
        window[r * WINDOW_W + j] = 0;
        if (line >= 0 && place >= 0 && place < length) begin
          if (row_tag[serial % ROWS] != serial || row_length[serial % ROWS] <= place) begin
            unspecified_hits++;
          end else if (second) begin
            window[r * WINDOW_W + j] = row_residual2[serial % ROWS][place];
          end else begin
            window[r * WINDOW_W + j] = row_residual1[serial % ROWS][place];
          end
        end
      end
    end
  endfunction

  // Decide whether a candidate beats the best so far
  function automatic bit beats(input longint c1, input longint e1, input longint c0, input longint e0);
    longint left;
    longint right;
    if (e1 > 0 && e0 > 0) begin
      left = (c1 < 0 ? -c1 * c1 : c1 * c1) * e0;
      right = (c0 < 0 ? -c0 * c0 : c0 * c0) * e1;
      return left > right;
    end
    if (e1 == 0 && e0 > 0) return c0 < 0;
    if (e1 > 0 && e0 == 0) return c1 > 0;
    return 0;
  endfunction

  // Count comparisons that only the zero-energy rules decide
  function automatic void count_zero_energy(input longint c1, input longint e1, input longint c0, input longint e0);
    if (e1 == 0 && e0 > 0 && c0 < 0) zero_beats_negative++;
    if (e1 > 0 && e0 == 0 && c1 > 0) positive_beats_zero++;
    if (e1 > 0 && e0 == 0 && c1 < 0) negative_after_zero++;
  endfunction

  // Record a position and its residuals and phase
  function automatic void store_position(input longint n, input bit is_pixel, input pixel_t pixel);
    int index;
    int slot;
    int sum;
    int in_phase;
    int quadrature;
    int value;
    int k;
    index = int'(n % RING);
    position_pixel[index] = is_pixel;
    scored[index] = 0;
    if (!is_pixel) return;
    position_column[index] = pixel.column;
    position_row[index] = pixel.row;
    position_row_serial[index] = pixel.row_serial;
    position_frame_start[index] = pixel.frame_start;
    position_line_start[index] = pixel.frame_start || pixel.line_start;
    position_slot[index] = pixel.slot;
    slot = pixel.row_serial % ROWS;
    if (row_tag[slot] != pixel.row_serial) begin
      row_tag[slot] = pixel.row_serial;
      row_length[slot] = 0;
    end
    row_value1[slot][pixel.column] = pixel.camera1;
    row_value2[slot][pixel.column] = pixel.camera2;
    row_length[slot] = pixel.column + 1;

    // Residuals of both cameras
    sum = 0;
    for (int j = 0; j < 8; j++) begin
      if (pixel.column - j >= 0) sum += row_value1[slot][pixel.column - j];
    end
    row_residual1[slot][pixel.column] = saturate_residual(8 * int'(pixel.camera1) - sum);
    sum = 0;
    for (int j = 0; j < 8; j++) begin
      if (pixel.column - j >= 0) sum += row_value2[slot][pixel.column - j];
    end
    row_residual2[slot][pixel.column] = saturate_residual(8 * int'(pixel.camera2) - sum);

    // Carrier phase of camera 1
    in_phase = 0;
    quadrature = 0;
    for (int j = 0; j < 8; j++) begin
      if (pixel.column - j >= 0) begin
        value = row_value1[slot][pixel.column - j];
        k = (pixel.column - j) % 8;
        in_phase += value * COSINE[k];
        quadrature += value * SINE[k];
      end
    end
    position_phase[index] = cordic_phase(in_phase, quadrature);
  endfunction

  // Run the job of position n
  function automatic void run_job(input longint n);
    int index;
    int column;
    int length;
    int slot;
    int band_index;
    int rows_per_band;
    int accumulator;
    int offset[8];
    int window[ELEMENTS];
    int candidate[ELEMENTS];
    int candidate_energy;
    int correlation;
    int reference_index;
    longint final_position;
    int final_index;
    bit matched;
    int order;
    int confidence;
    bit [31:0] word;

    index = int'(n % RING);
    if (n >= first_position && position_pixel[index]) begin
      column = position_column[index];
      slot = position_row_serial[index] % ROWS;

      // Find how far the row reaches ahead
      length = column + 1;
      if (n + 1 < next_position && position_pixel[int'((n + 1) % RING)] &&
          position_row_serial[int'((n + 1) % RING)] == position_row_serial[index]) begin
        length = column + 2;
        if (n + 2 < next_position && position_pixel[int'((n + 2) % RING)] &&
            position_row_serial[int'((n + 2) % RING)] == position_row_serial[index]) begin
          length = column + 3;
        end
      end

      // Take the band pair at column 0
      if (column == 0) begin
        rows_per_band = position_band_rows[index];
        band_index = position_row[index] / rows_per_band;
        if (band_index > 15) band_index = 15;
        accumulator = int'(band[band_index][15:0]) + 128;
        for (int k = 0; k < 8; k++) begin
          if (k > 0) accumulator += int'(band[band_index][31:16]);
          row_offset[slot][k] = (accumulator >> 8) & 12'hfff;
        end
      end
      for (int k = 0; k < 8; k++) offset[k] = row_offset[slot][k];

      // Store the reference window
      form_window(position_row[index], position_row_serial[index], column, length, 0, window);
      reference_energy[index] = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        reference[index][e] = window[e];
        reference_energy[index] += window[e] * window[e];
      end

      // Score the candidates at this column
      form_window(position_row[index], position_row_serial[index], column, length, 1, candidate);
      candidate_energy = 0;
      for (int e = 0; e < ELEMENTS; e++) candidate_energy += candidate[e] * candidate[e];
      for (int k = 0; k < 8; k++) begin
        if (offset[k] <= LARGEST_OFFSET && offset[k] <= column && (k == 0 || offset[k] != offset[k - 1])) begin
          reference_index = int'((n - offset[k]) % RING);
          correlation = 0;
          for (int e = 0; e < ELEMENTS; e++) correlation += reference[reference_index][e] * candidate[e];
          scored_candidates++;
          if (k == 0) begin
            scored[reference_index] = 1;
            best_correlation[reference_index] = correlation;
            best_energy[reference_index] = candidate_energy;
            best_order[reference_index] = 0;
          end else if (!scored[reference_index]) begin
            $error("model: candidate %0d of position %0d scored before candidate 0", k, n - offset[k]);
          end else begin
            count_zero_energy(correlation, candidate_energy, best_correlation[reference_index],
                              best_energy[reference_index]);
            if (beats(correlation, candidate_energy, best_correlation[reference_index],
                      best_energy[reference_index])) begin
              best_correlation[reference_index] = correlation;
              best_energy[reference_index] = candidate_energy;
              best_order[reference_index] = k;
            end
          end
        end
      end
    end

    // Finalize the pixel 255 positions back
    final_position = n - FINALIZE_DISTANCE;
    if (final_position < first_position) return;
    final_index = int'(final_position % RING);
    if (!position_pixel[final_index]) return;
    matched = scored[final_index];
    order = matched ? best_order[final_index] : 0;
    confidence = 0;
    if (matched && best_correlation[final_index] > 0 && reference_energy[final_index] > 0 &&
        best_energy[final_index] > 0) begin
      confidence = int'((255 * longint'(best_correlation[final_index]) * best_correlation[final_index]) /
                        (longint'(reference_energy[final_index]) * best_energy[final_index]));
    end
    word = 0;
    word[31:30] = position_slot[final_index];
    word[29] = 1;
    word[28] = position_frame_start[final_index];
    word[27] = position_line_start[final_index];
    word[26] = matched;
    word[22:20] = 3'(order);
    word[19:8] = position_phase[final_index];
    word[7:0] = 8'(confidence);
    expected.push_back(word);
    expected_position.push_back(int'(final_position));
    expected_column.push_back(position_column[final_index]);
    expected_row.push_back(position_row[final_index]);
    results_made++;
    if (matched) matched_results++;
    if (matched && order > 0 && best_energy[final_index] == 0) zero_energy_wins++;
    confidence_sum += confidence;
  endfunction

  // Issue a pixel or an empty position
  function automatic void issue(input bit is_pixel, input pixel_t pixel);
    longint n;
    n = next_position;
    next_position++;
    positions_issued++;
    last_issue_time = $realtime;
    if (is_pixel) begin
      pixels_issued++;
      position_band_rows[int'(n % RING)] = pixel.band_rows;
    end else begin
      empty_issued++;
    end
    store_position(n, is_pixel, pixel);
    if (n - 2 >= first_position) run_job(n - 2);
  endfunction

  // Pixel acceptance, once a clock
  always @(posedge clk) begin
    pixel_t taken;
    bit [22:0] pending_field;
    bit [22:0] active_field;
    bit [22:0] field;
    bit is_taken;
    bit restarted;
    bit issued;
    bit dropped;
    previous_edge_time = edge_time;
    edge_time = $realtime;
    edges++;
    if (rst_n) step_test();
    if (!rst_n) begin
      clear_all();
      if (test_status != 0) set_status(0);
    end else if (testing()) begin

      // Hold the compute path clear from the start edge on. The model takes a pixel one edge ahead of
      // the block, so the pixel of the start edge is cleared with the rest.
      clear_compute();
    end else begin
      pending_field = pix_in[23 * select_head +: 23];
      active_field = pix_in[23 * active_head +: 23];
      is_taken = 0;
      restarted = 0;

      // Select the arriving pixel
      if ((waiting || select_head != active_head) && pending_field[20] && pending_field[22]) begin
        active_head = select_head;
        waiting = 0;
        flush_count = 0;
        if (buffer_full) buffered_discarded++;
        buffer_full = 0;
        is_taken = 1;
        restarted = 1;
        field = pending_field;
        taken = place_pixel(field);
      end else if (!waiting && active_field[20]) begin
        field = active_field;
        taken = place_pixel(field);
        if (!taken.line_start && take_count >= ROW_LENGTH) begin
          row_long = 1;
          pixels_discarded++;
        end else begin
          is_taken = 1;
        end
      end

      // Issue, buffer or drop; T is 8 again exactly 8 cycles after an issue
      issued = 0;
      dropped = 0;
      if (timer < 8) timer++;
      if (timer == 8) begin
        if (buffer_full) begin
          issue(1, buffer);
          issued = 1;
          buffer_full = 0;
          if (is_taken) begin
            if (taken.frame_start) frame_starts_behind_buffer++;
            buffer = taken;
            buffer_full = 1;
          end
        end else if (is_taken) begin
          issue(1, taken);
          issued = 1;
        end else if (flush_count > 0) begin
          issue(0, taken);
          issued = 1;
          flush_count--;
        end
      end else if (is_taken) begin
        if (!buffer_full) begin
          if (taken.frame_start && !restarted) frame_starts_buffered++;
          buffer = taken;
          buffer_full = 1;
        end else begin
          overrun = 1;
          pixels_dropped++;
          if (taken.frame_start) frame_starts_dropped++;
          if (taken.line_start) line_starts_dropped++;
          dropped = 1;
        end
      end
      if (issued) timer = 0;

      // Carry a dropped start, or keep the place of a pixel that was not dropped
      if (is_taken) begin
        count_carry(field, dropped);
        carried_line_start = dropped && taken.line_start;
        carried_frame_start = dropped && taken.frame_start;
        if (!dropped) keep_place(taken);
      end
    end
  end

  // Place a taken pixel in its frame, without changing the frame and row state
  function automatic pixel_t place_pixel(input bit [22:0] field);
    pixel_t pixel;
    pixel.camera1 = field[9:0];
    pixel.camera2 = field[19:10];
    pixel.frame_start = field[22] || carried_frame_start;
    pixel.line_start = field[21] || field[22] || carried_line_start;
    pixel.column = take_count;
    pixel.row = take_row;
    pixel.row_serial = take_row_serial;
    pixel.slot = take_slot;
    pixel.band_rows = take_band_rows;
    if (pixel.frame_start) begin
      pixel.column = 0;
      pixel.row = 0;
      pixel.row_serial = take_row_serial + 1;

      // Slot and band height come from the registers only while no head change is pending
      if (active_head == select_head) begin
        pixel.slot = select_slot;
        pixel.band_rows = band_rows == 0 ? 1 : int'(band_rows);
      end
    end else if (pixel.line_start) begin
      pixel.column = 0;
      pixel.row = take_row + 1;
      pixel.row_serial = take_row_serial + 1;
    end
    return pixel;
  endfunction

  // Keep the place of a pixel that was issued or buffered
  function automatic void keep_place(input pixel_t pixel);
    take_row = pixel.row;
    take_row_serial = pixel.row_serial;
    take_count = pixel.column + 1;
    take_slot = pixel.slot;
    take_band_rows = pixel.band_rows;
  endfunction

  // Count what became of a carried start
  function automatic void count_carry(input bit [22:0] field, input bit dropped);
    if (!carried_line_start) return;
    if (dropped) starts_dropped_again++;
    else if (field[21] || field[22]) carried_starts_replaced++;
    else if (carried_frame_start) frame_starts_carried++;
    else line_starts_carried++;
  endfunction

endmodule
