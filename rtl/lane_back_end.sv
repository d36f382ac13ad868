// Lane back end
module lane_back_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        candidate_valid,
  input  logic [2:0]  candidate_order,
  input  logic [7:0]  candidate_index,
  input  logic        energy_load,
  input  logic [9:0]  candidate_energy0,
  input  logic [9:0]  candidate_energy1,
  input  logic [10:0] correlation0,
  input  logic [10:0] correlation1,
  input  logic [31:0] best_read_data,
  output logic        best_write_enable,
  output logic [7:0]  best_write_address,
  output logic [31:0] best_write_data,
  output logic        scored_request,
  output logic [7:0]  scored_index
);

  // Stage n registers are valid in cycle k + n of candidate k, which reads
  // its entry in cycle k + 1 and must write it in cycle k + 9 exactly.
  logic [8:2]  valid;
  logic [2:0]  stage2_order;
  logic [7:0]  stage2_index;
  logic [2:0]  stage3_order;
  logic [7:0]  stage3_index;
  logic [2:0]  stage4_order;
  logic [7:0]  stage4_index;
  logic [2:0]  stage5_order;
  logic [7:0]  stage5_index;
  logic [2:0]  stage6_order;
  logic [7:0]  stage6_index;
  logic [2:0]  stage7_order;
  logic [7:0]  stage7_index;
  logic [2:0]  stage8_order;
  logic [7:0]  stage8_index;

  logic        tag_clk;
  logic        energy_clk;
  logic [10:0] energy;

  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        stage7_clk;
  logic        stage8_clk;
  logic        write_clk;

  logic signed [11:0] stage4_best_correlation;
  logic [10:0]        stage4_best_energy;

  logic signed [11:0] correlation_sum;
  logic signed [11:0] stage5_correlation;
  logic [10:0]        stage5_magnitude;
  logic [10:0]        stage5_best_magnitude;
  logic               stage5_best_negative;
  logic [10:0]        stage5_best_energy;

  logic signed [11:0] stage6_correlation;
  logic [21:0]        stage6_square;
  logic               stage6_zero;
  logic [21:0]        stage6_best_square;
  logic               stage6_best_negative;
  logic [10:0]        stage6_best_energy;

  logic signed [11:0] stage7_correlation;
  logic [27:0]        stage7_new_low;
  logic [26:0]        stage7_new_high;
  logic [27:0]        stage7_best_low;
  logic [26:0]        stage7_best_high;
  logic               stage7_zero;
  logic               stage7_best_negative;
  logic               stage7_energy_zero;
  logic               stage7_best_energy_zero;
  logic [10:0]        stage7_energy;

  logic signed [11:0] stage8_correlation;
  logic [32:0]        stage8_new_product;
  logic [32:0]        stage8_best_product;
  logic               stage8_zero;
  logic               stage8_best_negative;
  logic               stage8_energy_zero;
  logic               stage8_best_energy_zero;
  logic [10:0]        stage8_energy;

  logic               stage8_negative;
  logic [33:0]        product_difference;
  logic               new_greater;
  logic               best_greater;
  logic               cross_wins;
  logic               new_positive;
  logic               beats;
  logic               first;
  logic               write_next;
  logic [25:0]        write_fields;

  // Delay the candidate tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:2], candidate_valid};
    end
  end

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (candidate_valid || valid[2] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_order <= '0;
      stage2_index <= '0;
      stage3_order <= '0;
      stage3_index <= '0;
    end else begin
      stage2_order <= candidate_order;
      stage2_index <= candidate_index;
      stage3_order <= stage2_order;
      stage3_index <= stage2_index;
    end
  end

  // Hold the job energy for all eight candidates
  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (energy_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= candidate_energy0 + candidate_energy1;
    end
  end

  // Capture the best so far
  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (valid[3] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_order <= '0;
      stage4_index <= '0;
      stage4_best_correlation <= '0;
      stage4_best_energy <= '0;
    end else begin
      stage4_order <= stage3_order;
      stage4_index <= stage3_index;
      stage4_best_correlation <= best_read_data[11:0];
      stage4_best_energy <= best_read_data[22:12];
    end
  end

  // Add the slice correlations
  assign correlation_sum = 12'(signed'(correlation0)) + 12'(signed'(correlation1));

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (valid[4] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_order <= '0;
      stage5_index <= '0;
      stage5_correlation <= '0;
      stage5_magnitude <= '0;
      stage5_best_magnitude <= '0;
      stage5_best_negative <= 1'b0;
      stage5_best_energy <= '0;
    end else begin
      stage5_order <= stage4_order;
      stage5_index <= stage4_index;
      stage5_correlation <= correlation_sum;
      stage5_magnitude <= correlation_sum[11] ? 11'(-correlation_sum) : correlation_sum[10:0];
      stage5_best_magnitude <= stage4_best_correlation[11] ? 11'(-stage4_best_correlation) : stage4_best_correlation[10:0];
      stage5_best_negative <= stage4_best_correlation[11];
      stage5_best_energy <= stage4_best_energy;
    end
  end

  // Square both correlations
  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (valid[5] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_order <= '0;
      stage6_index <= '0;
      stage6_correlation <= '0;
      stage6_square <= '0;
      stage6_zero <= 1'b0;
      stage6_best_square <= '0;
      stage6_best_negative <= 1'b0;
      stage6_best_energy <= '0;
    end else begin
      stage6_order <= stage5_order;
      stage6_index <= stage5_index;
      stage6_correlation <= stage5_correlation;
      stage6_square <= stage5_magnitude * stage5_magnitude;
      stage6_zero <= (stage5_magnitude == '0);
      stage6_best_square <= stage5_best_magnitude * stage5_best_magnitude;
      stage6_best_negative <= stage5_best_negative;
      stage6_best_energy <= stage5_best_energy;
    end
  end

  // Split the cross products at energy bit 6
  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (valid[6] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_order <= '0;
      stage7_index <= '0;
      stage7_correlation <= '0;
      stage7_new_low <= '0;
      stage7_new_high <= '0;
      stage7_best_low <= '0;
      stage7_best_high <= '0;
      stage7_zero <= 1'b0;
      stage7_best_negative <= 1'b0;
      stage7_energy_zero <= 1'b0;
      stage7_best_energy_zero <= 1'b0;
      stage7_energy <= '0;
    end else begin
      stage7_order <= stage6_order;
      stage7_index <= stage6_index;
      stage7_correlation <= stage6_correlation;
      stage7_new_low <= stage6_square * stage6_best_energy[5:0];
      stage7_new_high <= stage6_square * stage6_best_energy[10:6];
      stage7_best_low <= stage6_best_square * energy[5:0];
      stage7_best_high <= stage6_best_square * energy[10:6];
      stage7_zero <= stage6_zero;
      stage7_best_negative <= stage6_best_negative;
      stage7_energy_zero <= (energy == '0);
      stage7_best_energy_zero <= (stage6_best_energy == '0);
      stage7_energy <= energy;
    end
  end

  // Finish the cross products
  clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (valid[7] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage8_clk)
  );

  always_ff @(posedge stage8_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_order <= '0;
      stage8_index <= '0;
      stage8_correlation <= '0;
      stage8_new_product <= '0;
      stage8_best_product <= '0;
      stage8_zero <= 1'b0;
      stage8_best_negative <= 1'b0;
      stage8_energy_zero <= 1'b0;
      stage8_best_energy_zero <= 1'b0;
      stage8_energy <= '0;
    end else begin
      stage8_order <= stage7_order;
      stage8_index <= stage7_index;
      stage8_correlation <= stage7_correlation;
      stage8_new_product <= 33'(stage7_new_low) + {stage7_new_high, 6'd0};
      stage8_best_product <= 33'(stage7_best_low) + {stage7_best_high, 6'd0};
      stage8_zero <= stage7_zero;
      stage8_best_negative <= stage7_best_negative;
      stage8_energy_zero <= stage7_energy_zero;
      stage8_best_energy_zero <= stage7_best_energy_zero;
      stage8_energy <= stage7_energy;
    end
  end

  // Compare signed scores by cross-multiplication
  assign product_difference = {1'b0, stage8_new_product} - {1'b0, stage8_best_product};
  assign best_greater = product_difference[33];
  assign new_greater = !product_difference[33] && (product_difference != '0);
  assign stage8_negative = stage8_correlation[11];
  assign new_positive = !stage8_negative && !stage8_zero;

  always_comb begin
    if (stage8_negative) begin
      cross_wins = stage8_best_negative && best_greater;
    end else begin
      cross_wins = stage8_best_negative || new_greater;
    end
  end

  // Cross-multiplication calls a zero energy a tie, so those cases are decided apart
  always_comb begin
    if (!stage8_energy_zero && !stage8_best_energy_zero) begin
      beats = cross_wins;
    end else if (stage8_energy_zero && !stage8_best_energy_zero) begin
      beats = stage8_best_negative;
    end else if (!stage8_energy_zero && stage8_best_energy_zero) begin
      beats = new_positive;
    end else begin
      beats = 1'b0;
    end
  end

  // Candidate 0 takes the entry without comparing
  assign first = (stage8_order == 3'd0);
  assign write_next = valid[8] && (first || beats);

  assign scored_request = valid[8] && first;
  assign scored_index = stage8_index;

  // Write the new best
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_next || best_write_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_write_enable <= 1'b0;
      best_write_address <= '0;
      write_fields <= '0;
    end else begin
      best_write_enable <= write_next;
      best_write_address <= stage8_index;
      write_fields <= {stage8_order, stage8_energy, stage8_correlation};
    end
  end

  assign best_write_data = 32'(write_fields);

endmodule
