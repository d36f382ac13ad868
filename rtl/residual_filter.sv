// Residual filter
module residual_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        line_start,
  input  logic [2:0]  lane,
  input  logic [9:0]  pixel,
  output logic [79:0] history,
  output logic [3:0]  residual
);

  logic [9:0]         samples [8];
  logic [9:0]         current;
  logic               history_valid;
  logic               sum_valid;
  logic               difference_valid;
  logic [11:0]        low_sum;
  logic [11:0]        high_sum;
  logic [9:0]         sum_current;
  logic signed [13:0] difference;
  logic signed [7:0]  scaled;

  logic               history_clk;
  logic               sum_clk;
  logic               difference_clk;
  logic               residual_clk;

  // Last eight pixels of the row, by column mod 8
  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        samples[k] <= 10'd0;
      end
      current <= 10'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (lane == 3'(k)) begin
          samples[k] <= pixel;
        end else if (line_start) begin
          samples[k] <= 10'd0;
        end
      end
      current <= pixel;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      history[10*k +: 10] = samples[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      sum_valid <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      history_valid <= load;
      sum_valid <= history_valid;
      difference_valid <= sum_valid;
    end
  end

  // Add the halves
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (history_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= 12'd0;
      high_sum <= 12'd0;
      sum_current <= 10'd0;
    end else begin
      low_sum <= 12'(samples[0]) + 12'(samples[1]) + 12'(samples[2]) + 12'(samples[3]);
      high_sum <= 12'(samples[4]) + 12'(samples[5]) + 12'(samples[6]) + 12'(samples[7]);
      sum_current <= current;
    end
  end

  // Subtract the sum from eight times the pixel
  assign difference = $signed({1'b0, sum_current, 3'b000}) - $signed({2'b00, low_sum}) - $signed({2'b00, high_sum});

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (sum_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= 8'sd0;
    end else begin
      scaled <= difference[13:6];
    end
  end

  // Saturate to four bits
  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (difference_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= 4'd0;
    end else if (scaled > 8'sd7) begin
      residual <= 4'd7;
    end else if (scaled < -8'sd8) begin
      residual <= 4'd8;
    end else begin
      residual <= scaled[3:0];
    end
  end

endmodule
