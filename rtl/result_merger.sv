// Result merger
module result_merger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [31:0] result_word,
  input  logic [1:0]  passing_slot,
  input  logic        passing_valid,
  output logic        replace,
  output logic [31:0] merged_word,
  output logic        drop_event
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][31:0] entries;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   full;
  logic                   push;
  logic [31:0]            oldest;
  logic                   slot_match;
  logic                   clearing;

  // Accept or drop the incoming result
  assign full = count == 3'(DEPTH);
  assign push = result_valid & ~full;
  assign drop_event = result_valid & full;

  // Keep the gated clocks running during a clear. A clear that is already
  // low at power-up makes no edge, and two-state simulation would then
  // leave the gated flops uncleared.
  assign clearing = ~rst_n;

  // Queue entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] word;

    assign entry_write = push & (write_pointer == 2'(i));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write | clearing),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= result_word;
      end
    end

    assign entries[i] = word;
  end

  // Match the oldest result against the word in the middle stage
  assign oldest = entries[read_pointer];
  assign slot_match = passing_slot == oldest[31:30];
  assign replace = block_n & (count != 3'd0) & slot_match & ~passing_valid;
  assign merged_word = {passing_slot, oldest[29:0]};

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (replace) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(replace);
    end
  end

endmodule
