// Line buffer control
module line_buffer #(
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
  input  logic        issue,
  input  logic        present,
  input  logic [COLUMN_BITS-1:0] column,
  input  logic [1:0]  row_phase,
  input  logic [7:0]  residual_pair,
  output logic [31:0] upper_rows
);

  logic [3:0]  step;
  logic        group_read;
  logic        access_active;
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [7:0]  write_byte;
  logic [7:0]  write_lanes;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;
  logic        upper_bank;
  logic        group_upper;
  logic        lower_access;
  logic [63:0] group_data;
  logic [LB_BANKS-1:0]       bist_reads;
  logic [LB_BANKS-1:0]       bist_writes;
  logic [LB_BANKS-1:0][63:0] bank_data;
  logic [3:0]  capture;
  logic [63:0] rows [4];
  logic [1:0]  next_phase;
  logic        next_enable;
  logic        next_write;
  logic [8:0]  next_address;
  logic        bist_enable;
  logic [8:0]  bist_address;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic        bist_mask_even;
  logic        bist_mask_odd;

  logic        access_clk;
  logic [3:0]  row_clk;

  // Steps after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      group_read <= 1'b0;
      group_upper <= 1'b0;
      capture <= 4'd0;
    end else begin
      step <= {step[2:0], issue};
      if (issue) begin
        group_read <= present & (column[2:0] == 3'd0);
        group_upper <= upper_bank;
      end
      capture <= {capture[2:0], group_read & step[1]};
    end
  end

  // Read rows y-1 to y-4 of the group, then write the column
  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_phase = row_phase;
    if (issue) begin
      next_enable = present & (column[2:0] == 3'd0);
      next_phase = row_phase - 2'd1;
    end else if (step[0]) begin
      next_enable = group_read;
      next_phase = row_phase - 2'd2;
    end else if (step[1]) begin
      next_enable = group_read;
      next_phase = row_phase - 2'd3;
    end else if (step[2]) begin
      next_enable = group_read;
    end else if (step[3]) begin
      next_enable = present;
      next_write = 1'b1;
    end
  end

  // The column's top bit picks the bank in the derivative; each bank keeps
  // the single bank's addresses
  assign upper_bank = LB_BANKS == 2 && column[COLUMN_BITS-1];
  assign lower_access = !upper_bank;
  assign next_address = {next_phase, column[9:3]};
  assign access_active = issue | (step != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= next_enable & lower_access;
      memory_write <= next_write;
    end
  end

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= 9'd0;
      write_byte <= 8'd0;
      write_lanes <= 8'd0;
    end else begin
      memory_address <= next_address;
      write_byte <= residual_pair;
      write_lanes <= 8'd1 << column[2:0];
    end
  end

  // Replicate the byte and let the mask pick its lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_data[8*lane +: 8] = write_byte;
      write_mask[8*lane +: 8] = {8{write_lanes[lane]}};
    end
  end

  sram_1p_512x64 u_lb (
    .clk            (clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .enable         (memory_enable),
    .write          (memory_write),
    .address        (memory_address),
    .write_data     (write_data),
    .write_mask     (write_mask),
    .read_data      (read_data),
    .bist_enable    (bist_enable),
    .bist_read      (bist_reads[0]),
    .bist_write     (bist_writes[0]),
    .bist_address   (bist_address),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .bist_mask_even (bist_mask_even),
    .bist_mask_odd  (bist_mask_odd)
  );

  assign bank_data[0] = read_data;

  // Second bank, columns 1,024 to 2,047
  if (LB_BANKS == 2) begin : g_second_bank
    logic        upper_enable;
    logic [63:0] upper_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_enable <= 1'b0;
      end else begin
        upper_enable <= next_enable & upper_bank;
      end
    end

    sram_1p_512x64 u_lb1 (
      .clk            (clk),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .enable         (upper_enable),
      .write          (memory_write),
      .address        (memory_address),
      .write_data     (write_data),
      .write_mask     (write_mask),
      .read_data      (upper_data),
      .bist_enable    (bist_enable),
      .bist_read      (bist_reads[1]),
      .bist_write     (bist_writes[1]),
      .bist_address   (bist_address),
      .bist_data_even (bist_data_even),
      .bist_data_odd  (bist_data_odd),
      .bist_mask_even (bist_mask_even),
      .bist_mask_odd  (bist_mask_odd)
    );

    assign bank_data[1] = upper_data;
  end

  // Memory test of LB, both banks in turn in the derivative
  mbist_collar #(
    .FIRST_MEMORY  (0),
    .SECOND_MEMORY (7),
    .MEMORIES      (LB_BANKS),
    .WIDTH         (64),
    .ADDRESS_BITS  (9)
  ) u_lb_collar (
    .clk            (clk),
    .rst_n          (mbist_clear_n),
    .block_n        (mbist_block_n),
    .scan_en        (scan_en),
    .command_in     (mbist_command_in),
    .command_out    (mbist_command_out),
    .result_in      (mbist_result_in),
    .result_out     (mbist_result_out),
    .bist_enable    (bist_enable),
    .bist_read      (bist_reads),
    .bist_write     (bist_writes),
    .bist_address   (bist_address),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd),
    .bist_mask_even (bist_mask_even),
    .bist_mask_odd  (bist_mask_odd),
    .read_data      (bank_data)
  );

  // Pick the group's bank after the capture registers
  assign group_data = group_upper ? bank_data[LB_BANKS-1] : bank_data[0];

  // Hold the group's four older rows
  for (genvar row = 0; row < 4; row++) begin : g_row
    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (capture[row] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [63:0] held;

    always_ff @(posedge row_clk[row] or negedge rst_n) begin
      if (!rst_n) begin
        held <= 64'd0;
      end else begin
        held <= group_data;
      end
    end

    assign rows[row] = held;
  end

  // Pick the column's lane, row y-4 first
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      upper_rows[8*row +: 8] = rows[3 - row][8*column[2:0] +: 8];
    end
  end

endmodule
