// Phase unit
module phase_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        present,
  input  logic [79:0] history,
  output logic [11:0] phase
);

  logic [9:0]          samples [8];
  logic                fold_valid;
  logic                fold_present;
  logic signed [10:0]  cosine_pair;
  logic signed [11:0]  cosine_rest;
  logic signed [10:0]  sine_pair;
  logic signed [11:0]  sine_rest;
  logic                sum_valid;
  logic                sum_present;
  logic signed [20:0]  in_phase;
  logic signed [20:0]  quadrature;
  logic signed [23:0]  in_phase_wide;
  logic signed [23:0]  quadrature_wide;
  logic                seed_valid;
  logic                seed_present;
  logic signed [23:0]  seed_x;
  logic signed [23:0]  seed_y;
  logic                seed_half;
  logic                core_busy;
  logic                core_done;
  logic                core_present;
  logic [2:0]          core_step;
  logic [7:0]          step_select;
  logic signed [23:0]  core_x;
  logic signed [23:0]  core_y;
  logic [15:0]         core_z;

  logic [15:0]         first_angle;
  logic [15:0]         second_angle;
  logic signed [23:0]  x_in;
  logic signed [23:0]  y_in;
  logic [15:0]         z_in;
  logic signed [23:0]  x_mid;
  logic signed [23:0]  y_mid;
  logic [15:0]         z_mid;
  logic signed [23:0]  x_out;
  logic signed [23:0]  y_out;
  logic [15:0]         z_rise;
  logic [15:0]         z_fall;
  logic [15:0]         z_out;
  logic                core_last;
  logic [11:0]         truncated;
  logic                round_up;

  logic                fold_clk;
  logic                sum_clk;
  logic                seed_clk;
  logic                core_clk;
  logic                phase_clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      samples[k] = history[10*k +: 10];
    end
  end

  // Fold the samples by coefficient
  clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_pair <= 11'sd0;
      cosine_rest <= 12'sd0;
      sine_pair <= 11'sd0;
      sine_rest <= 12'sd0;
      fold_present <= 1'b0;
    end else begin
      cosine_pair <= 11'(samples[0]) - 11'(samples[4]);
      cosine_rest <= 12'(samples[1]) + 12'(samples[7]) - 12'(samples[3]) - 12'(samples[5]);
      sine_pair <= 11'(samples[6]) - 11'(samples[2]);
      sine_rest <= 12'(samples[5]) + 12'(samples[7]) - 12'(samples[1]) - 12'(samples[3]);
      fold_present <= present;
    end
  end

  // Weight by 181 and 128
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (fold_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= 21'sd0;
      quadrature <= 21'sd0;
      sum_present <= 1'b0;
    end else begin
      in_phase <= 21'(cosine_pair) * 21'sd181 + 21'(cosine_rest) * 21'sd128;
      quadrature <= 21'(sine_pair) * 21'sd181 + 21'(sine_rest) * 21'sd128;
      sum_present <= fold_present;
    end
  end

  // Rotate into the right half plane
  assign in_phase_wide = {{3{in_phase[20]}}, in_phase};
  assign quadrature_wide = {{3{quadrature[20]}}, quadrature};

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (sum_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_half <= 1'b0;
      seed_present <= 1'b0;
    end else if (sum_valid) begin
      seed_half <= in_phase < 0;
      seed_present <= sum_present;
    end
  end

  // X and Y of the seed load straight into the core, which is idle or at its
  // last pair when a seed is formed, so that no merge stands before the shifts
  assign seed_x = in_phase < 0 ? -in_phase_wide : in_phase_wide;
  assign seed_y = in_phase < 0 ? -quadrature_wide : quadrature_wide;

  // Shift by 2 * step, or 2 * step + 1, with the step as a one-hot select
  function automatic logic signed [23:0] shifted(input logic signed [23:0] value, input logic [7:0] select,
                                                 input logic odd);
    shifted = 24'sd0;
    for (int k = 0; k < 8; k++) begin
      if (select[k]) begin
        shifted = shifted | (value >>> (2 * k + int'(odd)));
      end
    end
  endfunction

  // Select the iteration pair, the step wraps to 0 after the last pair
  always_comb begin
    case (core_step)
      3'd0: begin
        first_angle = 16'd8192;
        second_angle = 16'd4836;
      end
      3'd1: begin
        first_angle = 16'd2555;
        second_angle = 16'd1297;
      end
      3'd2: begin
        first_angle = 16'd651;
        second_angle = 16'd326;
      end
      3'd3: begin
        first_angle = 16'd163;
        second_angle = 16'd81;
      end
      3'd4: begin
        first_angle = 16'd41;
        second_angle = 16'd20;
      end
      3'd5: begin
        first_angle = 16'd10;
        second_angle = 16'd5;
      end
      3'd6: begin
        first_angle = 16'd3;
        second_angle = 16'd1;
      end
      default: begin
        first_angle = 16'd1;
        second_angle = 16'd0;
      end
    endcase
  end

  // Take the seed's angle in the seed cycle, since core_z still holds the
  // last pixel's angle for the phase
  assign x_in = core_x;
  assign y_in = core_y;
  assign z_in = seed_valid ? {seed_half, 15'd0} : core_z;

  // Run two CORDIC iterations
  always_comb begin
    if (y_in >= 0) begin
      x_mid = x_in + shifted(y_in, step_select, 1'b0);
      y_mid = y_in - shifted(x_in, step_select, 1'b0);
      z_mid = z_in + first_angle;
    end else begin
      x_mid = x_in - shifted(y_in, step_select, 1'b0);
      y_mid = y_in + shifted(x_in, step_select, 1'b0);
      z_mid = z_in - first_angle;
    end
  end

  assign z_rise = z_mid + second_angle;
  assign z_fall = z_mid - second_angle;

  always_comb begin
    if (y_mid >= 0) begin
      x_out = x_mid + shifted(y_mid, step_select, 1'b1);
      y_out = y_mid - shifted(x_mid, step_select, 1'b1);
      z_out = z_rise;
    end else begin
      x_out = x_mid - shifted(y_mid, step_select, 1'b1);
      y_out = y_mid + shifted(x_mid, step_select, 1'b1);
      z_out = z_fall;
    end
  end

  assign core_last = core_busy & (core_step == 3'd7);

  clock_gate u_core_gate (
    .clk       (clk),
    .enable    (sum_valid | seed_valid | core_busy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_x <= 24'sd0;
      core_y <= 24'sd0;
      core_z <= 16'd0;
      core_step <= 3'd0;
      step_select <= 8'd1;
      core_present <= 1'b0;
    end else begin
      if (sum_valid) begin
        core_x <= seed_x;
        core_y <= seed_y;
      end else begin
        core_x <= x_out;
        core_y <= y_out;
      end
      if (seed_valid | core_busy) begin
        core_z <= z_out;
        core_step <= core_step + 3'd1;
        step_select <= {step_select[6:0], step_select[7]};
      end
      if (seed_valid) begin
        core_present <= seed_present;
      end
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      sum_valid <= 1'b0;
      seed_valid <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
    end else begin
      fold_valid <= start;
      sum_valid <= fold_valid;
      seed_valid <= sum_valid;
      core_busy <= seed_valid | (core_busy & ~core_last);
      core_done <= core_last;
    end
  end

  // Round to 12 bits, ties to even
  assign truncated = core_z[15:4];
  assign round_up = core_z[3] & ((core_z[2:0] != 3'd0) | truncated[0]);

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (core_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 12'd0;
    end else if (core_present) begin
      phase <= truncated + 12'(round_up);
    end else begin
      phase <= 12'd0;
    end
  end

  // A new seed must never meet a running core
  always_ff @(posedge clk) begin
    assert (!(seed_valid === 1'b1 && core_busy === 1'b1));
  end

  // The one-hot select must follow the step
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (step_select === 8'(1) << core_step);
    end
  end

endmodule
