// Column stream
module column_stream #(
  parameter int COLUMN_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        present,
  input  logic        line_start,
  input  logic        frame_start,
  input  logic [COLUMN_BITS-1:0] column,
  input  logic [1:0]  slot,
  input  logic [3:0]  band,
  input  logic [2:0]  rows_above,
  input  logic [7:0]  residual_pair,
  input  logic [31:0] upper_rows,
  output logic        column_valid,
  output logic        column_present,
  output logic        column_line_start,
  output logic        column_frame_start,
  output logic [COLUMN_BITS-1:0] column_index,
  output logic [39:0] column_data,
  output logic [1:0]  column_slot,
  output logic [3:0]  column_band
);

  localparam int STAGE_STEP = 6;
  localparam int OUTPUT_STEP = 11;

  logic [OUTPUT_STEP:0] delay;
  logic                 stage_load;
  logic                 output_load;
  logic [39:0]          assembled;
  logic                 stage_present;
  logic                 stage_line_start;
  logic                 stage_frame_start;
  logic [COLUMN_BITS-1:0] stage_index;
  logic [39:0]          stage_data;
  logic [1:0]           stage_slot;
  logic [3:0]           stage_band;

  logic                 stage_clk;
  logic                 output_clk;

  // Position timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      column_valid <= 1'b0;
    end else begin
      delay <= {delay[OUTPUT_STEP-1:0], issue};
      column_valid <= output_load;
    end
  end

  assign stage_load = delay[STAGE_STEP];
  assign output_load = delay[OUTPUT_STEP];

  // Clear rows above the frame's first row
  always_comb begin
    assembled = '0;
    if (present) begin
      for (int row = 0; row < 4; row++) begin
        if (rows_above >= 3'(4 - row)) begin
          assembled[8*row +: 8] = upper_rows[8*row +: 8];
        end
      end
      assembled[39:32] = residual_pair;
    end
  end

  // Stage the column before the next group overwrites the held rows
  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_present <= 1'b0;
      stage_line_start <= 1'b0;
      stage_frame_start <= 1'b0;
      stage_index <= '0;
      stage_data <= 40'd0;
      stage_slot <= 2'd0;
      stage_band <= 4'd0;
    end else begin
      stage_present <= present;
      stage_line_start <= line_start;
      stage_frame_start <= frame_start;
      stage_index <= column;
      stage_data <= assembled;
      stage_slot <= slot;
      stage_band <= band;
    end
  end

  // Output together with the phase
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_present <= 1'b0;
      column_line_start <= 1'b0;
      column_frame_start <= 1'b0;
      column_index <= '0;
      column_data <= 40'd0;
      column_slot <= 2'd0;
      column_band <= 4'd0;
    end else begin
      column_present <= stage_present;
      column_line_start <= stage_line_start;
      column_frame_start <= stage_frame_start;
      column_index <= stage_index;
      column_data <= stage_data;
      column_slot <= stage_slot;
      column_band <= stage_band;
    end
  end

endmodule
