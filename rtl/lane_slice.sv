// Lane slice
module lane_slice #(
  parameter int ELEMENTS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [63:0] reference_data,
  input  logic [63:0] candidate_window,
  output logic [10:0] correlation
);

  logic               read_delayed;
  logic               data_valid;
  logic               correlation_clk;
  logic signed [10:0] product_sum;

  // Track the REF read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_delayed <= read_enable;
      data_valid <= read_delayed;
    end
  end

  // Correlate the slice's elements
  always_comb begin
    product_sum = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      product_sum = product_sum + signed'(reference_data[4*e +: 4]) * signed'(candidate_window[4*e +: 4]);
    end
  end

  clock_gate u_correlation_gate (
    .clk       (clk),
    .enable    (data_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation <= '0;
    end else begin
      correlation <= product_sum;
    end
  end

endmodule
