// Candidate generator
module candidate_generator #(
  parameter int COLUMN_BITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_begin,
  input  logic         row_begin,
  input  logic [3:0]   row_band,
  input  logic [511:0] band_table,
  input  logic         job_present,
  input  logic [COLUMN_BITS-1:0] job_column,
  input  logic [7:0]   job_index,
  input  logic         job_warm,
  output logic         reference_read_enable,
  output logic [7:0]   reference_read_address,
  output logic [2:0]   candidate_order,
  output logic         best_read_enable,
  output logic [7:0]   best_read_address,
  output logic         entry_read_enable
);

  logic        pair_clk;
  logic        slot_clk;
  logic [31:0] band_pair;
  logic [31:0] row_pair;
  logic [15:0] start_offset;
  logic        active;
  logic [2:0]  slot;
  logic [19:0] accumulator;
  logic [11:0] offset;
  logic [11:0] previous_offset;
  logic        scored;
  logic [7:0]  candidate_address;

  // Take the band pair at the row's column-0 job
  assign band_pair = band_table[32*row_band +: 32];

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (job_begin && row_begin || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pair <= '0;
    end else begin
      row_pair <= band_pair;
    end
  end

  assign start_offset = row_begin ? band_pair[15:0] : row_pair[15:0];

  // Step the offset accumulator once a slot
  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (job_begin || active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      accumulator <= '0;
      previous_offset <= '0;
    end else begin
      previous_offset <= offset;
      if (job_begin) begin
        active <= 1'b1;
        slot <= '0;
        accumulator <= 20'(start_offset) + 20'd128;
      end else begin
        active <= (slot != 3'd7);
        slot <= slot + 3'd1;
        accumulator <= accumulator + 20'(row_pair[31:16]);
      end
    end
  end

  // Score only distinct offsets within the row and below 254
  assign offset = accumulator[19:8];
  assign scored = active
               && job_present
               && (offset <= 12'd253)
               && (offset <= 12'(job_column))
               && ((slot == 3'd0) || (offset != previous_offset));
  assign candidate_address = job_index - offset[7:0];

  // Drive the read ports for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_read_enable <= 1'b0;
      reference_read_address <= '0;
      candidate_order <= '0;
      best_read_enable <= 1'b0;
      best_read_address <= '0;
      entry_read_enable <= 1'b0;
    end else begin
      reference_read_enable <= scored;
      candidate_order <= slot;
      if (scored) begin
        reference_read_address <= candidate_address;
      end
      // Candidate 0 reads no best, so its cycle reads the entry of n - 255
      if (active && slot == 3'd0) begin
        best_read_enable <= job_warm;
        best_read_address <= job_index + 8'd1;
        entry_read_enable <= job_warm;
      end else begin
        best_read_enable <= scored;
        best_read_address <= candidate_address;
        entry_read_enable <= 1'b0;
      end
    end
  end

endmodule
