// Window former
module window_former #(
  parameter int COLUMNS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic [39:0]        column_in,
  output logic [39:0]        column_out,
  input  logic [COLUMNS-1:0] mask,
  input  logic               reference_load,
  input  logic               candidate_load,
  input  logic               reference_energy_load,
  input  logic               candidate_energy_load,
  output logic [63:0]        reference_word,
  output logic [63:0]        candidate_window,
  output logic [9:0]         reference_energy,
  output logic [9:0]         candidate_energy
);

  localparam int ELEMENTS = 5 * COLUMNS;
  localparam int BITS = 4 * ELEMENTS;

  logic            shift_clk;
  logic            reference_clk;
  logic            candidate_clk;
  logic            reference_energy_clk;
  logic            candidate_energy_clk;
  logic [39:0]     columns [COLUMNS];
  logic [BITS-1:0] reference_masked;
  logic [BITS-1:0] candidate_masked;
  logic [BITS-1:0] reference_elements;
  logic [BITS-1:0] candidate_elements;
  logic [9:0]      reference_sum;
  logic [9:0]      candidate_sum;

  // Shift in one column a position, oldest at index 0
  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        columns[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COLUMNS - 1; c++) begin
        columns[c] <= columns[c+1];
      end
      columns[COLUMNS-1] <= column_in;
    end
  end

  assign column_out = columns[0];

  // Mask columns outside the row and pack element 5c + r into nibble 5c + r
  always_comb begin
    reference_masked = '0;
    candidate_masked = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < 5; r++) begin
        reference_masked[4*(5*c+r) +: 4] = mask[c] ? columns[c][8*r +: 4] : 4'd0;
        candidate_masked[4*(5*c+r) +: 4] = mask[c] ? columns[c][8*r+4 +: 4] : 4'd0;
      end
    end
  end

  // Load the reference window
  clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_elements <= '0;
    end else begin
      reference_elements <= reference_masked;
    end
  end

  assign reference_word = 64'(reference_elements);

  // Load the candidate window at the end of job cycle 2. It must hold
  // through cycle 10, which can be cycle 2 of the next job.
  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_elements <= '0;
    end else begin
      candidate_elements <= candidate_masked;
    end
  end

  assign candidate_window = 64'(candidate_elements);

  // Sum the squares one cycle after each load
  function automatic logic [6:0] square(input logic signed [3:0] value);
    logic signed [7:0] product;
    product = value * value;
    return product[6:0];
  endfunction

  always_comb begin
    reference_sum = '0;
    candidate_sum = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      reference_sum = reference_sum + 10'(square(reference_elements[4*e +: 4]));
      candidate_sum = candidate_sum + 10'(square(candidate_elements[4*e +: 4]));
    end
  end

  clock_gate u_reference_energy_gate (
    .clk       (clk),
    .enable    (reference_energy_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reference_energy_clk)
  );

  always_ff @(posedge reference_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_energy <= '0;
    end else begin
      reference_energy <= reference_sum;
    end
  end

  clock_gate u_candidate_energy_gate (
    .clk       (clk),
    .enable    (candidate_energy_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (candidate_energy_clk)
  );

  always_ff @(posedge candidate_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_energy <= '0;
    end else begin
      candidate_energy <= candidate_sum;
    end
  end

endmodule
