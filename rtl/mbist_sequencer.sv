// Memory test sequencer
module mbist_sequencer #(
  parameter int LB_BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        check,
  input  logic [2:0]  check_memory,
  input  logic [5:0]  check_bit,
  input  logic [8:0]  check_address,
  input  logic [19:0] result,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [2:0]  fail_memory,
  output logic [5:0]  fail_bit,
  output logic [8:0]  fail_address,
  output logic        hold,
  output logic        decode_hold,
  output logic [20:0] command
);

  localparam logic [1:0] ENTRY = 2'd0;
  localparam logic [1:0] MARCH = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  // Three cycles of entry let BIST_EN rise in the first collar with the
  // memories idle around it. The drain waits for the last read of PEND1 to
  // pass three collars, its capture and compare, and three result stages.
  localparam logic [8:0] ENTRY_LAST = 9'd2;
  localparam logic [8:0] DRAIN_LAST = 9'd8;

  logic        sequencer_clk;
  logic [1:0]  phase;
  logic [2:0]  memory;
  logic [3:0]  element;
  logic        second;
  logic [8:0]  count;

  logic        finish;
  logic        masked;
  logic [3:0]  last_element;
  logic [8:0]  last_address;
  logic        paired;
  logic        down;
  logic        element_reads;
  logic        element_writes;
  logic [1:0]  read_invert;
  logic [1:0]  write_invert;
  logic [1:0]  write_mask;
  logic        step_done;
  logic        address_done;
  logic        memory_done;
  logic        wide;
  logic [2:0]  next_memory;

  logic        test;
  logic        read;
  logic        write;
  logic [8:0]  address;
  logic [1:0]  background;
  logic [1:0]  data;
  logic [1:0]  mask;
  logic        restart;
  logic        invert;
  logic        check_exists;
  logic [5:0]  test_bit;
  logic [5:0]  result_bit;

  // Stop the clock outside a test. The gate also opens during a clear,
  // which two-state simulation needs when the clear is low at power-up.
  clock_gate u_sequencer_gate (
    .clk       (clk),
    .enable    (start | busy | decode_hold | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clk)
  );

  // Decode the element. Elements 0 to 5 are March C- on the solid
  // background, 6 to 11 on the checkerboard and 12 to 14 the masked pass.
  // Bit 0 of each inversion and mask is for the even bits, bit 1 the odd.
  assign wide = memory == 3'd0 || (LB_BANKS == 2 && memory == 3'd7);
  assign masked = wide || memory == 3'd5;
  assign last_element = masked ? 4'd14 : 4'd11;
  assign last_address = wide ? 9'd511 : 9'd255;

  always_comb begin
    paired = 1'b1;
    down = 1'b0;
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_invert = 2'b00;
    write_invert = 2'b11;
    write_mask = 2'b11;
    case (element)
      4'd0, 4'd6: begin
        paired = 1'b0;
        element_reads = 1'b0;
        write_invert = 2'b00;
      end
      4'd2, 4'd8: begin
        read_invert = 2'b11;
        write_invert = 2'b00;
      end
      4'd3, 4'd9: begin
        down = 1'b1;
      end
      4'd4, 4'd10: begin
        down = 1'b1;
        read_invert = 2'b11;
        write_invert = 2'b00;
      end
      4'd5, 4'd11: begin
        paired = 1'b0;
        element_writes = 1'b0;
      end
      4'd12: begin
        paired = 1'b0;
        element_reads = 1'b0;
        write_mask = 2'b01;
      end
      4'd13: begin
        read_invert = 2'b01;
        write_invert = 2'b10;
        write_mask = 2'b10;
      end
      4'd14: begin
        paired = 1'b0;
        element_writes = 1'b0;
        read_invert = 2'b11;
      end
      default: begin
      end
    endcase
  end

  // Step one operation a cycle
  assign step_done = ~paired | second;
  assign address_done = step_done && count == last_address;
  assign memory_done = address_done && element == last_element;
  assign finish = busy && phase == DRAIN && count == DRAIN_LAST;

  // Test LB1, code 7, straight after LB0, so that the order of the status
  // follows the order of the test
  always_comb begin
    next_memory = memory + 3'd1;
    if (LB_BANKS == 2 && memory == 3'd0) begin
      next_memory = 3'd7;
    end else if (LB_BANKS == 2 && memory == 3'd7) begin
      next_memory = 3'd1;
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= ENTRY;
      memory <= '0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      phase <= ENTRY;
      memory <= '0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
    end else if (busy) begin
      case (phase)
        ENTRY: begin
          if (count == ENTRY_LAST) begin
            phase <= MARCH;
            count <= '0;
          end else begin
            count <= count + 9'd1;
          end
        end
        MARCH: begin
          second <= paired & ~second;
          if (step_done) begin
            count <= address_done ? 9'd0 : count + 9'd1;
          end
          if (address_done) begin
            element <= memory_done ? 4'd0 : element + 4'd1;
          end
          if (memory_done) begin
            memory <= next_memory;
            if (memory == 3'd6) begin
              phase <= DRAIN;
            end
          end
        end
        default: begin
          if (finish) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            count <= count + 9'd1;
          end
        end
      endcase
    end
  end

  // Clear the compute path once at the start, then keep pixels and flushes
  // from it until the cycle after DONE. Holding it in clear instead would
  // open every clock gate of the decode path for the whole test.
  assign hold = start;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_hold <= 1'b0;
    end else begin
      decode_hold <= busy;
    end
  end

  // Clear the collars' results in the first entry cycle
  assign restart = busy && phase == ENTRY && count == '0;

  // Build the command. BIST_EN is up from the second entry cycle to the
  // first drain cycle, so that one idle cycle follows the last operation.
  assign test = busy && (phase == MARCH || (phase == ENTRY && count != '0) || (phase == DRAIN && count == '0));
  assign read = busy && phase == MARCH && element_reads && !(paired && second);
  assign write = busy && phase == MARCH && element_writes && (!paired || second);
  assign address = down ? count ^ last_address : count;
  assign background = element >= 4'd6 ? {address[0], ~address[0]} : 2'b00;
  assign data = background ^ (read ? read_invert : write_invert);
  assign mask = write ? write_mask : 2'b00;
  // Mark the reads of the self-check's place, if the memory has that bit
  assign check_exists = wide || !check_bit[5];
  assign invert = check && check_exists && read && memory == check_memory && address == check_address;

  assign command = {test, restart, read, write, memory, address, data[0], data[1], mask[0], mask[1], invert};

  // Hold the self-check bit from the first entry cycle. MBIST_CTRL can be
  // written again once the test has ended, and the status must not follow it.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_bit <= '0;
    end else if (restart) begin
      test_bit <= check_bit;
    end
  end

  // Report the first failure. A self-check read reports the chosen bit
  // unless a lower bit of it differs.
  assign result_bit = result[0] && test_bit < result[6:1] ? test_bit : result[6:1];
  assign pass = done & ~result[19];
  assign fail_memory = done ? result[18:16] : 3'd0;
  assign fail_address = done ? result[15:7] : 9'd0;
  assign fail_bit = done ? result_bit : 6'd0;

endmodule
