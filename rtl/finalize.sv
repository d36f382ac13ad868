// Finalize
module finalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        entry_read_enable,
  input  logic [31:0] entry_read_data,
  input  logic [31:0] best_read_data,
  output logic        result_valid,
  output logic [31:0] result_word
);

  logic        read_delayed;
  logic        data_valid;
  logic        capture_valid;
  logic        product_valid;
  logic        numerator_valid;
  logic [6:0]  divide_step;

  logic        capture_clk;
  logic        product_clk;
  logic        numerator_clk;
  logic        divide_clk;
  logic        result_clk;

  logic [11:0] capture_phase;
  logic [10:0] capture_reference_energy;
  logic        capture_line_start;
  logic        capture_frame_start;
  logic [1:0]  capture_slot;
  logic        capture_present;
  logic        capture_scored;
  logic [11:0] capture_correlation;
  logic [10:0] capture_candidate_energy;
  logic [2:0]  capture_order;

  logic [11:0] product_phase;
  logic        product_line_start;
  logic        product_frame_start;
  logic [1:0]  product_slot;
  logic        product_present;
  logic        product_scored;
  logic        product_positive;
  logic [2:0]  product_order;
  logic [21:0] product_square;
  logic [21:0] product_energy;

  logic [11:0] numerator_phase;
  logic        numerator_line_start;
  logic        numerator_frame_start;
  logic [1:0]  numerator_slot;
  logic        numerator_present;
  logic        numerator_scored;
  logic        numerator_positive;
  logic [2:0]  numerator_order;
  logic [29:0] numerator;
  logic [21:0] denominator;

  logic [29:0] remainder;
  logic [27:0] divisor;
  logic [6:0]  quotient;
  logic [29:0] step_remainder;
  logic [28:0] step_divisor;
  logic [30:0] step_difference;
  logic        step_bit;
  logic [7:0]  confidence;
  logic [2:0]  order;
  logic [27:0] result_fields;

  // Follow the read of job cycle 1 through the divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
      numerator_valid <= 1'b0;
      divide_step <= '0;
    end else begin
      read_delayed <= entry_read_enable;
      data_valid <= read_delayed;
      capture_valid <= data_valid;
      product_valid <= capture_valid;
      numerator_valid <= product_valid;
      divide_step <= {divide_step[5:0], numerator_valid};
    end
  end

  // Capture both entries
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (data_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_phase <= '0;
      capture_reference_energy <= '0;
      capture_line_start <= 1'b0;
      capture_frame_start <= 1'b0;
      capture_slot <= '0;
      capture_present <= 1'b0;
      capture_scored <= 1'b0;
      capture_correlation <= '0;
      capture_candidate_energy <= '0;
      capture_order <= '0;
    end else begin
      capture_phase <= entry_read_data[11:0];
      capture_reference_energy <= entry_read_data[22:12];
      capture_line_start <= entry_read_data[23];
      capture_frame_start <= entry_read_data[24];
      capture_slot <= entry_read_data[26:25];
      capture_present <= entry_read_data[27];
      capture_scored <= entry_read_data[28];
      // Drop the best entry of an unscored pixel, which is stale or unwritten
      if (entry_read_data[28]) begin
        capture_correlation <= best_read_data[11:0];
        capture_candidate_energy <= best_read_data[22:12];
        capture_order <= best_read_data[25:23];
      end else begin
        capture_correlation <= '0;
        capture_candidate_energy <= '0;
        capture_order <= '0;
      end
    end
  end

  // Square c and multiply the energies
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (capture_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_phase <= '0;
      product_line_start <= 1'b0;
      product_frame_start <= 1'b0;
      product_slot <= '0;
      product_present <= 1'b0;
      product_scored <= 1'b0;
      product_positive <= 1'b0;
      product_order <= '0;
      product_square <= '0;
      product_energy <= '0;
    end else begin
      product_phase <= capture_phase;
      product_line_start <= capture_line_start;
      product_frame_start <= capture_frame_start;
      product_slot <= capture_slot;
      product_present <= capture_present;
      product_scored <= capture_scored;
      product_positive <= !capture_correlation[11] && (capture_correlation != '0);
      product_order <= capture_order;
      product_square <= capture_correlation[10:0] * capture_correlation[10:0];
      product_energy <= capture_reference_energy * capture_candidate_energy;
    end
  end

  // Scale c squared by 255
  clock_gate u_numerator_gate (
    .clk       (clk),
    .enable    (product_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (numerator_clk)
  );

  always_ff @(posedge numerator_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_phase <= '0;
      numerator_line_start <= 1'b0;
      numerator_frame_start <= 1'b0;
      numerator_slot <= '0;
      numerator_present <= 1'b0;
      numerator_scored <= 1'b0;
      numerator_positive <= 1'b0;
      numerator_order <= '0;
      numerator <= '0;
      denominator <= '0;
    end else begin
      numerator_phase <= product_phase;
      numerator_line_start <= product_line_start;
      numerator_frame_start <= product_frame_start;
      numerator_slot <= product_slot;
      numerator_present <= product_present;
      numerator_scored <= product_scored;
      numerator_positive <= product_positive;
      numerator_order <= product_order;
      numerator <= {product_square, 8'd0} - 30'(product_square);
      denominator <= product_energy;
    end
  end

  // Divide by restoring, one quotient bit a cycle from bit 7. The first step
  // reads the numerator stage, which holds for all eight steps.
  assign step_remainder = numerator_valid ? numerator : remainder;
  assign step_divisor = numerator_valid ? {denominator, 7'd0} : {1'b0, divisor};
  assign step_difference = {1'b0, step_remainder} - {2'b00, step_divisor};
  assign step_bit = !step_difference[30];

  clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (numerator_valid || (divide_step[5:0] != '0) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else begin
      remainder <= step_bit ? step_difference[29:0] : step_remainder;
      divisor <= step_divisor[28:1];
      quotient <= {quotient[5:0], step_bit};
    end
  end

  // Assemble the result word after the last step
  assign confidence = (numerator_scored && numerator_positive) ? {quotient, step_bit} : 8'd0;
  assign order = numerator_scored ? numerator_order : 3'd0;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (divide_step[6] || result_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_fields <= '0;
    end else begin
      result_valid <= divide_step[6] && numerator_present;
      if (divide_step[6]) begin
        result_fields <= {numerator_slot, numerator_frame_start, numerator_line_start, numerator_scored, order, numerator_phase, confidence};
      end
    end
  end

  assign result_word = {result_fields[27:26], 1'b1, result_fields[25:23], 3'd0, result_fields[22:0]};

endmodule
