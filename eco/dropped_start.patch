diff -ruN a/rtl/pixel_issue.sv b/rtl/pixel_issue.sv
--- a/rtl/pixel_issue.sv	2026-12-24 02:01:27.943223732 +0000
+++ b/rtl/pixel_issue.sv	2026-12-24 02:20:10.256358207 +0000
@@ -66,6 +66,8 @@
   logic [22:0] taken_field;
   logic        taken_line_start;
   logic        taken_frame_start;
+  logic        carried_line_start;
+  logic        carried_frame_start;
   logic        too_long;
   logic        taken;
   logic        buffer_held;
@@ -87,6 +89,7 @@
   logic        buffer_clk;
   logic        frame_clk;
   logic        issue_clk;
+  logic        carry_clk;
 
   // Pick the head fields
   always_comb begin
@@ -117,8 +120,8 @@
   assign start_taken = switch_open & pending_field[20] & pending_field[22];
   assign normal_taken = ~start_taken & ~waiting_now & active_field[20];
   assign taken_field = start_taken ? pending_field : active_field;
-  assign taken_frame_start = taken_field[22];
-  assign taken_line_start = taken_field[21] | taken_field[22];
+  assign taken_frame_start = taken_field[22] | carried_frame_start;
+  assign taken_line_start = taken_field[21] | taken_field[22] | carried_line_start;
   assign too_long = normal_taken & ~taken_line_start & column_count[10];
   assign taken = (start_taken | normal_taken) & ~too_long;
 
@@ -212,6 +215,24 @@
     end
   end
 
+  // Carry a dropped start
+  clock_gate u_carry_gate (
+    .clk       (clk),
+    .enable    (taken),
+    .scan_en   (scan_en),
+    .gated_clk (carry_clk)
+  );
+
+  always_ff @(posedge carry_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      carried_line_start <= 1'b0;
+      carried_frame_start <= 1'b0;
+    end else begin
+      carried_line_start <= drop & taken_line_start;
+      carried_frame_start <= drop & taken_frame_start;
+    end
+  end
+
   // Frame and row counters
   clock_gate u_frame_gate (
     .clk       (clk),
diff -ruN a/tb/rosefinch_model.sv b/tb/rosefinch_model.sv
--- a/tb/rosefinch_model.sv	2026-12-24 02:01:27.950251877 +0000
+++ b/tb/rosefinch_model.sv	2026-12-24 02:30:04.999579801 +0000
@@ -55,6 +55,11 @@
   int          frame_starts_dropped;
   int          frame_starts_buffered;
   int          frame_starts_behind_buffer;
+  int          line_starts_dropped;
+  int          starts_dropped_again;
+  int          line_starts_carried;
+  int          frame_starts_carried;
+  int          carried_starts_replaced;
   realtime     last_issue_time;
 
   // Register file
@@ -80,7 +85,8 @@
   int          take_count;
   bit [1:0]    take_slot;
   int          take_band_rows;
-  bit          row_undefined;
+  bit          carried_line_start;
+  bit          carried_frame_start;
 
   // Positions
   longint      next_position;
@@ -131,7 +137,8 @@
     buffer_full = 0;
     take_count = 0;
     take_row = 0;
-    row_undefined = 0;
+    carried_line_start = 0;
+    carried_frame_start = 0;
     first_position = next_position;
     foreach (row_tag[r]) row_tag[r] = -1;
   endfunction
@@ -156,6 +163,11 @@
     frame_starts_dropped = 0;
     frame_starts_buffered = 0;
     frame_starts_behind_buffer = 0;
+    line_starts_dropped = 0;
+    starts_dropped_again = 0;
+    line_starts_carried = 0;
+    frame_starts_carried = 0;
+    carried_starts_replaced = 0;
     take_row_serial = 0;
     last_issue_time = 0;
     clear_all();
@@ -504,9 +516,11 @@
     pixel_t taken;
     bit [22:0] pending_field;
     bit [22:0] active_field;
+    bit [22:0] field;
     bit is_taken;
     bit restarted;
     bit issued;
+    bit dropped;
     if (!rst_n) begin
       clear_all();
     end else begin
@@ -524,20 +538,22 @@
         buffer_full = 0;
         is_taken = 1;
         restarted = 1;
-        taken = take_pixel(pending_field);
+        field = pending_field;
+        taken = place_pixel(field);
       end else if (!waiting && active_field[20]) begin
-        is_taken = 1;
-        if (!active_field[22] && !active_field[21] && take_count >= MAX_COLUMNS) begin
+        field = active_field;
+        taken = place_pixel(field);
+        if (!taken.line_start && take_count >= MAX_COLUMNS) begin
           row_long = 1;
           pixels_discarded++;
-          is_taken = 0;
         end else begin
-          taken = take_pixel(active_field);
+          is_taken = 1;
         end
       end
 
       // Issue, buffer or drop; T is 8 again exactly 8 cycles after an issue
       issued = 0;
+      dropped = 0;
       if (timer < 8) timer++;
       if (timer == 8) begin
         if (buffer_full) begin
@@ -566,49 +582,68 @@
           overrun = 1;
           pixels_dropped++;
           if (taken.frame_start) frame_starts_dropped++;
-          undo_take(taken);
+          if (taken.line_start) line_starts_dropped++;
+          dropped = 1;
         end
       end
       if (issued) timer = 0;
+
+      // Carry a dropped start, or keep the place of a pixel that was not dropped
+      if (is_taken) begin
+        count_carry(field, dropped);
+        carried_line_start = dropped && taken.line_start;
+        carried_frame_start = dropped && taken.frame_start;
+        if (!dropped) keep_place(taken);
+      end
     end
   end
 
-  // Give a taken pixel its place in the frame
-  function automatic pixel_t take_pixel(input bit [22:0] field);
+  // Place a taken pixel in its frame, without changing the frame and row state
+  function automatic pixel_t place_pixel(input bit [22:0] field);
     pixel_t pixel;
     pixel.camera1 = field[9:0];
     pixel.camera2 = field[19:10];
-    pixel.frame_start = field[22];
-    pixel.line_start = field[21] || field[22];
-    if (row_undefined && !field[22]) begin
-      $error("model: a pixel follows a dropped line start, so its row is undefined");
-    end
-    if (field[22]) begin
-      row_undefined = 0;
-      take_row = 0;
-      take_row_serial++;
-      take_count = 0;
-      take_slot = select_slot;
-      take_band_rows = band_rows == 0 ? 1 : int'(band_rows);
-    end else if (field[21]) begin
-      take_row++;
-      take_row_serial++;
-      take_count = 0;
-    end
+    pixel.frame_start = field[22] || carried_frame_start;
+    pixel.line_start = field[21] || field[22] || carried_line_start;
     pixel.column = take_count;
     pixel.row = take_row;
     pixel.row_serial = take_row_serial;
     pixel.slot = take_slot;
     pixel.band_rows = take_band_rows;
-    take_count++;
+    if (pixel.frame_start) begin
+      pixel.column = 0;
+      pixel.row = 0;
+      pixel.row_serial = take_row_serial + 1;
+
+      // Slot and band height come from the registers only while no head change is pending
+      if (active_head == select_head) begin
+        pixel.slot = select_slot;
+        pixel.band_rows = band_rows == 0 ? 1 : int'(band_rows);
+      end
+    end else if (pixel.line_start) begin
+      pixel.column = 0;
+      pixel.row = take_row + 1;
+      pixel.row_serial = take_row_serial + 1;
+    end
     return pixel;
   endfunction
 
-  // A dropped pixel gives its column back to the next one
-  // Only a frame start may follow a dropped line start, because the row count after it is not defined.
-  function automatic void undo_take(input pixel_t pixel);
-    if (pixel.line_start) row_undefined = 1;
-    take_count--;
+  // Keep the place of a pixel that was issued or buffered
+  function automatic void keep_place(input pixel_t pixel);
+    take_row = pixel.row;
+    take_row_serial = pixel.row_serial;
+    take_count = pixel.column + 1;
+    take_slot = pixel.slot;
+    take_band_rows = pixel.band_rows;
+  endfunction
+
+  // Count what became of a carried start
+  function automatic void count_carry(input bit [22:0] field, input bit dropped);
+    if (!carried_line_start) return;
+    if (dropped) starts_dropped_again++;
+    else if (field[21] || field[22]) carried_starts_replaced++;
+    else if (carried_frame_start) frame_starts_carried++;
+    else line_starts_carried++;
   endfunction
 
 endmodule
diff -ruN a/tb/rosefinch_tb.sv b/tb/rosefinch_tb.sv
--- a/tb/rosefinch_tb.sv	2026-12-24 02:01:27.950678165 +0000
+++ b/tb/rosefinch_tb.sv	2026-12-24 02:24:48.871658929 +0000
@@ -936,6 +936,299 @@
     drain();
   endtask
 
+  // Rows staged for the dropped-start test, each pixel with its own pause after it
+  localparam int STAGED_DISPARITY = 18;
+  logic [23:0] staged[$];
+  int          staged_early = 0;
+  bit          staged_after_early = 0;
+
+  function automatic void stage_row(input bit frame_start, input int pauses[$]);
+    int speckle[];
+    int amplitude;
+    int carrier;
+    int value1;
+    int value2;
+    bit [22:0] field;
+    speckle = new[pauses.size() + 32];
+    foreach (speckle[i]) speckle[i] = $urandom_range(96, 0) - 48;
+    amplitude = $urandom_range(24, 0);
+    staged_early = 0;
+    for (int x = 0; x < pauses.size(); x++) begin
+      carrier = amplitude * CARRIER[x % 8] / 181;
+      value1 = 512 + carrier + speckle[x + 32];
+      value2 = 512 + carrier + speckle[x + 32 - STAGED_DISPARITY] + $urandom_range(4, 0) - 2;
+      field = 0;
+      field[9:0] = 10'(clamp_pixel(value1));
+      field[19:10] = 10'(clamp_pixel(value2));
+      field[20] = 1;
+      field[21] = x == 0;
+      field[22] = x == 0 && frame_start;
+      staged.push_back({1'b0, field});
+      if (staged_after_early) staged_early++;
+      staged_after_early = pauses[x] < 8;
+      repeat (pauses[x] - 1) staged.push_back(IDLE);
+    end
+  endfunction
+
+  // Stage a frame at one pixel every 8 cycles, except for a burst of pixels 1 cycle apart. The burst starts
+  // after pixel burst_at, counted across the rows, and a burst that runs past the last pixel reaches into
+  // whatever is staged next.
+  function automatic void stage_frame(input bit frame_start, input int widths[$], input int burst_at = -1,
+                                      input int burst_length = 2);
+    int pauses[$];
+    int index;
+    index = 0;
+    foreach (widths[y]) begin
+      pauses.delete();
+      for (int x = 0; x < widths[y]; x++) begin
+        pauses.push_back(burst_at >= 0 && index >= burst_at && index < burst_at + burst_length ? 1 : 8);
+        index++;
+      end
+      stage_row(frame_start && y == 0, pauses);
+    end
+  endfunction
+
+  // Idle cycles after the last pause, so that the next pixel issues as it arrives
+  function automatic void stage_gap(input int cycles);
+    repeat (cycles) staged.push_back(IDLE);
+    staged_after_early = 0;
+  endfunction
+
+  // Send staged pixels with their pauses, all of them or the first few
+  function automatic void send_staged(input int head, input int pixels = -1);
+    int sent;
+    sent = 0;
+    while (staged.size() > 0 && (pixels < 0 || sent < pixels || staged[0][23])) begin
+      if (!staged[0][23]) sent++;
+      stream[head].push_back(staged.pop_front());
+    end
+  endfunction
+
+  task automatic expect_carry(input string what);
+    if (!model.carried_line_start) fail($sformatf("no start carried %s", what));
+  endtask
+
+  task automatic check_count(input string what, input int count, input int earlier, input int wanted);
+    if (count - earlier != wanted) fail($sformatf("%s: %0d, expected %0d", what, count - earlier, wanted));
+  endtask
+
+  task automatic check_flags();
+    check_register(ADDRESS_STATUS);
+    write_register(ADDRESS_STATUS, 7);
+    check_register(ADDRESS_STATUS);
+  endtask
+
+  // Random frames with bursts faster than one pixel every 8 cycles, often near row and frame starts.
+  // Each row is made shorter than the row above by the early pixels of that row above, the most that it can
+  // lose, so that no window reaches past the end of an older row.
+  task automatic random_drop_frames(input int head, input int frames);
+    int pauses[$];
+    int width;
+    int rows;
+    int burst;
+    int near_end;
+    for (int frame = 0; frame < frames; frame++) begin
+      width = $urandom_range(64, 20);
+      rows = $urandom_range(7, 1);
+      burst = 0;
+      for (int y = 0; y < rows && width > 0; y++) begin
+        pauses.delete();
+        near_end = $urandom_range(3, 0);
+        for (int x = 0; x < width; x++) begin
+          if (burst == 0) begin
+            if (x >= width - 1 - near_end && $urandom_range(99, 0) < 35) burst = $urandom_range(4, 1);
+            else if ($urandom_range(99, 0) < 2) burst = $urandom_range(3, 1);
+          end
+          if (burst > 0) begin
+            pauses.push_back($urandom_range(7, 1));
+            burst--;
+          end else begin
+            pauses.push_back(8 + ($urandom_range(9, 0) == 0 ? $urandom_range(6, 1) : 0));
+          end
+        end
+
+        // Leave a gap after the frame, short at times
+        if (y == rows - 1 && burst == 0) begin
+          pauses[width - 1] = $urandom_range(3, 0) == 0 ? $urandom_range(7, 1) : $urandom_range(60, 8);
+        end
+        stage_row(y == 0, pauses);
+        width -= staged_early;
+      end
+      send_staged(head);
+      if (frame % 10 == 9) begin
+        wait_streams();
+        note($sformatf("%0d random frames: %0d pixels dropped, %0d line starts among them, %0d starts carried",
+                       frame + 1, model.pixels_dropped, model.line_starts_dropped,
+                       model.line_starts_carried + model.frame_starts_carried));
+      end
+    end
+    wait_streams();
+  endtask
+
+  // Line and frame starts that an overrun drops
+  task automatic test_dropped_starts();
+    int line_before;
+    int frame_before;
+    int again_before;
+    int replaced_before;
+    int discarded_before;
+    select(2, 1);
+    set_band(0, 16 * 256, 256);
+    set_band(1, 30 * 256, 192);
+    set_band(2, 8 * 256, 320);
+
+    // Pixels 94 to 96 arrive 1 cycle apart, so the start of row 2 is dropped
+    note("a line start dropped, the next pixel starts the row");
+    line_before = model.line_starts_carried;
+    stage_frame(1, '{48, 48, 48, 47, 47}, 94);
+    send_staged(2);
+    wait_streams();
+    check_count("line starts carried", model.line_starts_carried, line_before, 1);
+    check_flags();
+
+    // Slot and band height change before the pixel that takes the frame start
+    note("a frame start dropped during a running frame, slot and band height taken at the next pixel");
+    frame_before = model.frame_starts_carried;
+    stage_frame(1, '{40, 40, 40}, 118);
+    stage_frame(1, '{40, 39, 39});
+    send_staged(2, 121);
+    wait_streams();
+    expect_carry("after the dropped frame start");
+    select(2, 3);
+    write_register(ADDRESS_BAND_ROWS, 1);
+    send_staged(2);
+    wait_streams();
+    check_count("frame starts carried", model.frame_starts_carried, frame_before, 1);
+    check_flags();
+    write_register(ADDRESS_BAND_ROWS, 48);
+
+    // The rest of the row is not taken after the flush
+    note("a flush while a line start is carried");
+    replaced_before = model.carried_starts_replaced;
+    stage_frame(1, '{40, 40, 40}, 78);
+    stage_frame(1, '{40, 40, 40});
+    send_staged(2, 81);
+    wait_streams();
+    expect_carry("before the flush");
+    write_register(ADDRESS_CTRL, 1);
+    wait_cycles(257 * 8 + 100);
+    check_register(ADDRESS_STATUS);
+    send_staged(2);
+    wait_streams();
+    check_count("carried starts replaced", model.carried_starts_replaced, replaced_before, 1);
+    check_flags();
+
+    note("a frame start of a new head while a line start is carried");
+    replaced_before = model.carried_starts_replaced;
+    stage_frame(1, '{40, 40, 40}, 78);
+    send_staged(2, 81);
+    wait_streams();
+    expect_carry("before the head change");
+    staged.delete();
+    select(3, 2);
+    stage_frame(1, '{40, 40, 40});
+    send_staged(3);
+    wait_streams();
+    check_count("carried starts replaced", model.carried_starts_replaced, replaced_before, 1);
+    select(2, 1);
+    stage_frame(1, '{40, 40, 40});
+    send_staged(2);
+    wait_streams();
+    check_flags();
+
+    // The old head goes on until the new one starts a frame, and keeps its slot
+    note("a frame start carried while a head change is pending");
+    frame_before = model.frame_starts_carried;
+    stage_frame(1, '{40, 40}, 78);
+    stage_frame(1, '{40, 39, 39});
+    send_staged(2, 81);
+    wait_streams();
+    expect_carry("before the head change");
+    select(3, 0);
+    send_staged(2);
+    wait_streams();
+    check_register(ADDRESS_STATUS);
+    stage_frame(1, '{40, 40});
+    send_staged(3);
+    wait_streams();
+    check_count("frame starts carried", model.frame_starts_carried, frame_before, 1);
+    select(2, 1);
+    check_flags();
+
+    // A plain pixel, line then line, line then frame, frame then line
+    note("a second drop while a start is carried");
+    again_before = model.starts_dropped_again;
+    line_before = model.line_starts_carried;
+    frame_before = model.frame_starts_carried;
+    stage_frame(1, '{40, 40, 40, 38, 38}, 78, 3);
+    stage_gap(16);
+    stage_frame(1, '{40, 40, 1, 40, 39, 39}, 78, 3);
+    stage_gap(16);
+    stage_frame(1, '{40, 40, 1}, 78, 3);
+    stage_frame(1, '{40, 39, 39});
+    stage_gap(16);
+    stage_frame(1, '{40, 40}, 78, 2);
+    stage_frame(1, '{1, 40, 39, 39}, 0, 1);
+    send_staged(2);
+    wait_streams();
+    check_count("second drops while a start is carried", model.starts_dropped_again, again_before, 4);
+    check_count("line starts carried", model.line_starts_carried, line_before, 2);
+    check_count("frame starts carried", model.frame_starts_carried, frame_before, 2);
+    check_flags();
+
+    // The pixel that takes the start is not discarded, although column 1,023 was reached
+    note("a dropped start after a row of 1,024 pixels and after a row longer than that");
+    line_before = model.line_starts_carried;
+    discarded_before = model.pixels_discarded;
+    stage_frame(1, '{1024, 1024}, 1022);
+    send_staged(2);
+    wait_streams();
+    check_flags();
+    stage_frame(1, '{1029, 1024}, 1022, 7);
+    send_staged(2);
+    wait_streams();
+    check_count("line starts carried", model.line_starts_carried, line_before, 2);
+    check_count("pixels discarded", model.pixels_discarded, discarded_before, 5);
+    check_flags();
+
+    // Two rows that a lost start would merge past column 1,023
+    note("a dropped start between rows of 600 pixels");
+    stage_frame(1, '{600, 600}, 598);
+    send_staged(2);
+    wait_streams();
+    check_flags();
+
+    note("compute reset while a line start is carried");
+    stage_frame(1, '{40, 40, 40}, 78);
+    send_staged(2, 81);
+    wait_streams();
+    expect_carry("before the reset");
+    staged.delete();
+    pulse_reset(4);
+    foreach (band_mirror[i, b]) band_mirror[i][b] = 0;
+    band_rows_mirror[0] = 48;
+    check_register(ADDRESS_STATUS);
+    select(2, 1);
+    set_band(0, 16 * 256, 256);
+    stage_frame(1, '{40, 40, 40});
+    send_staged(2);
+    wait_streams();
+    check_flags();
+
+    note("random bursts near row and frame starts");
+    select(1, 2);
+    write_register(ADDRESS_BAND_ROWS, 3);
+    random_drop_frames(1, 120);
+    check_register(ADDRESS_STATUS);
+    drain();
+    check_register(ADDRESS_STATUS);
+    $display("  %0d pixels dropped: %0d line starts (%0d frame starts among them), %0d while a start was carried",
+             model.pixels_dropped, model.line_starts_dropped, model.frame_starts_dropped, model.starts_dropped_again);
+    $display("  starts carried: %0d line starts, %0d frame starts, %0d replaced by a start of their own",
+             model.line_starts_carried, model.frame_starts_carried, model.carried_starts_replaced);
+    if (model.line_starts_carried < 20 || model.frame_starts_carried < 5) fail("too few carried starts");
+  endtask
+
   initial begin
     open_run("test", test_name);
     start_up();
@@ -948,6 +1241,7 @@
       "resets": test_resets();
       "transfers": test_transfers();
       "bridge_write": test_bridge_write();
+      "dropped_starts": test_dropped_starts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
