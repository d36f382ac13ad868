// Memory test collar
module mbist_collar #(
  parameter int FIRST_MEMORY = 0,
  parameter int SECOND_MEMORY = FIRST_MEMORY + 1,
  parameter int MEMORIES = 1,
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              block_n,
  input  logic                              scan_en,
  input  logic [20:0]                       command_in,
  output logic [20:0]                       command_out,
  input  logic [19:0]                       result_in,
  output logic [19:0]                       result_out,
  output logic                              bist_enable,
  output logic [MEMORIES-1:0]               bist_read,
  output logic [MEMORIES-1:0]               bist_write,
  output logic [ADDRESS_BITS-1:0]           bist_address,
  output logic                              bist_data_even,
  output logic                              bist_data_odd,
  output logic                              bist_mask_even,
  output logic                              bist_mask_odd,
  input  logic [MEMORIES-1:0][WIDTH-1:0]    read_data
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic                    test_clk;
  logic                    result_clk;
  logic                    next_test;
  logic                    next_restart;
  logic                    next_read;
  logic                    next_write;
  logic [2:0]              next_memory;
  logic [8:0]              next_address;
  logic                    next_data_even;
  logic                    next_data_odd;
  logic                    next_mask_even;
  logic                    next_mask_odd;
  logic                    next_invert;

  logic                    test;
  logic                    restart;
  logic                    read;
  logic                    write;
  logic [2:0]              command_memory;
  logic [MEMORIES-1:0]     select;
  logic                    invert;
  logic                    armed;
  logic                    active;

  logic [MEMORIES-1:0]     read_stage1;
  logic [1:0]              expected_stage1;
  logic                    invert_stage1;
  logic [ADDRESS_BITS-1:0] address_stage1;
  logic [MEMORIES-1:0]     read_stage2;
  logic [1:0]              expected_stage2;
  logic                    invert_stage2;
  logic [ADDRESS_BITS-1:0] address_stage2;

  logic [WIDTH-1:0]        data;
  logic [WIDTH-1:0]        difference;
  logic                    failing;
  logic                    local_read;
  logic [INDEX_BITS-1:0]   lowest;
  logic [2:0]              memory;

  // Run the clock while a command arrives or a read is still on its way.
  // The gate also opens during a clear, which two-state simulation needs
  // when the clear is low at power-up.
  assign active = next_test | next_restart | test | restart | (read_stage1 != '0) | (read_stage2 != '0);

  clock_gate u_test_gate (
    .clk       (clk),
    .enable    (active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // Register the command
  assign {next_test, next_restart, next_read, next_write, next_memory, next_address, next_data_even,
          next_data_odd, next_mask_even, next_mask_odd, next_invert} = command_in;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test <= 1'b0;
      restart <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
      command_memory <= '0;
      bist_address <= '0;
      bist_data_even <= 1'b0;
      bist_data_odd <= 1'b0;
      bist_mask_even <= 1'b0;
      bist_mask_odd <= 1'b0;
      invert <= 1'b0;
    end else begin
      test <= next_test;
      restart <= next_restart;
      read <= next_read;
      write <= next_write;
      command_memory <= next_memory;
      bist_address <= next_address[ADDRESS_BITS-1:0];
      bist_data_even <= next_data_even;
      bist_data_odd <= next_data_odd;
      bist_mask_even <= next_mask_even;
      bist_mask_odd <= next_mask_odd;
      invert <= next_invert;
    end
  end

  // Drive the pins and the next collar. The enables also fall in the
  // blocking cycle of a reset, one cycle before the clear drops BIST_EN.
  assign bist_enable = test;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    assign select[m] = command_memory == 3'(m == 0 ? FIRST_MEMORY : SECOND_MEMORY);
    assign bist_read[m] = read & select[m] & block_n;
    assign bist_write[m] = write & select[m] & block_n;
  end

  assign command_out = {test, restart, read, write, command_memory, 9'(bist_address), bist_data_even,
                        bist_data_odd, bist_mask_even, bist_mask_odd, invert};

  // Follow each read to its capture
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      expected_stage1 <= '0;
      invert_stage1 <= 1'b0;
      address_stage1 <= '0;
      read_stage2 <= '0;
      expected_stage2 <= '0;
      invert_stage2 <= 1'b0;
      address_stage2 <= '0;
    end else begin
      read_stage1 <= {MEMORIES{read}} & select;
      expected_stage1 <= {bist_data_odd, bist_data_even};
      invert_stage1 <= invert;
      address_stage1 <= bist_address;
      read_stage2 <= read_stage1;
      expected_stage2 <= expected_stage1;
      invert_stage2 <= invert_stage1;
      address_stage2 <= address_stage1;
    end
  end

  // Compare the capture register
  if (MEMORIES == 2) begin : g_pick
    assign data = read_stage2[1] ? read_data[1] : read_data[0];
    assign memory = read_stage2[1] ? 3'(SECOND_MEMORY) : 3'(FIRST_MEMORY);
  end else begin : g_only
    assign data = read_data[0];
    assign memory = 3'(FIRST_MEMORY);
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      difference[i] = data[i] ^ expected_stage2[i % 2];
    end
  end

  // A self-check read fails in any case, and the sequencer puts the chosen
  // bit into the status where no lower bit differs. A read without a
  // differing bit reports the all-ones index for that comparison.
  assign local_read = read_stage2 != '0;
  assign failing = local_read && (difference != '0 || invert_stage2);

  // Find the lowest failing bit
  always_comb begin
    lowest = '1;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (difference[i]) begin
        lowest = INDEX_BITS'(i);
      end
    end
  end

  // Keep the first failure. The collar's own comes before any from above,
  // because the memories above are tested later. A start clears each
  // collar as it passes up the chain, and a collar takes nothing from above
  // in the cycle after, while the collar above still holds the last test's
  // result.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= ~next_restart & (armed | next_test);
    end
  end

  // Select the record's source by the registered read alone, so that the
  // compare only opens the gate
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (next_restart | (~result_out[19] & (local_read ? failing : armed & result_in[19])) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_out <= '0;
    end else if (next_restart) begin
      result_out <= '0;
    end else if (local_read) begin
      result_out <= {1'b1, memory, 9'(address_stage2), 6'(lowest), invert_stage2};
    end else begin
      result_out <= result_in;
    end
  end

endmodule
