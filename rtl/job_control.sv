// Job control
module job_control #(
  parameter int WINDOW_W = 6,
  parameter int COLUMN_BITS = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                column_valid,
  input  logic                column_present,
  input  logic                column_line_start,
  input  logic                column_frame_start,
  input  logic [COLUMN_BITS-1:0] column_index,
  input  logic [11:0]         column_phase,
  input  logic [1:0]          column_slot,
  input  logic [3:0]          column_band,
  input  logic [9:0]          reference_energy0,
  input  logic [9:0]          reference_energy1,
  input  logic                scored_request,
  input  logic [7:0]          scored_index,
  output logic [WINDOW_W-1:0] window_mask,
  output logic                reference_load,
  output logic                candidate_load,
  output logic                reference_energy_load,
  output logic                candidate_energy_load,
  output logic                energy_load,
  output logic                job_begin,
  output logic                row_begin,
  output logic [3:0]          row_band,
  output logic                job_present,
  output logic [COLUMN_BITS-1:0] job_column,
  output logic [7:0]          job_index,
  output logic                job_warm,
  output logic                reference_write,
  output logic                entry_write_enable,
  output logic [7:0]          entry_write_address,
  output logic [31:0]         entry_write_data,
  output logic [31:0]         entry_write_mask
);

  // Position n sits at window column WINDOW_W - 3
  localparam int CENTER = WINDOW_W - 3;

  localparam int SCORED_BIT = 28;

  logic [1:0]          positions_seen;
  logic                job_pulse;
  logic [9:1]          job_stage;

  logic                position_clk;
  logic [WINDOW_W-1:1] row_break;
  logic [2:0]          present;
  logic [2:0]          line_start;
  logic [2:0]          frame_start;
  logic [COLUMN_BITS-1:0] column [3];
  logic [11:0]         phase     [3];
  logic [1:0]          slot      [3];
  logic [3:0]          band      [3];

  logic                job_clk;
  logic [7:0]          job_count;
  logic [10:0]         reference_energy;

  logic                entry_clk;
  logic                entry_full;
  logic [28:0]         entry_fields;
  logic                scored_pending;
  logic [7:0]          scored_pending_index;
  logic                scored_due;
  logic [7:0]          scored_due_index;

  // Jobs start from the third position after reset
  assign job_pulse = column_valid && (positions_seen == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positions_seen <= '0;
    end else if (column_valid && positions_seen != 2'd2) begin
      positions_seen <= positions_seen + 2'd1;
    end
  end

  // Count job cycles, cycle c at job_stage[c + 4]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_stage <= '0;
    end else begin
      job_stage <= {job_stage[8:1], job_pulse};
    end
  end

  assign reference_load = job_stage[1];
  assign reference_energy_load = job_stage[2];
  assign job_begin = job_stage[3];
  assign reference_write = job_stage[4];
  assign candidate_load = job_stage[6];
  assign candidate_energy_load = job_stage[7];
  assign energy_load = job_stage[9];

  // Keep the last positions, newest at the top
  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (column_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_break <= '0;
      present <= '0;
      line_start <= '0;
      frame_start <= '0;
      for (int p = 0; p < 3; p++) begin
        column[p] <= '0;
        phase[p] <= '0;
        slot[p] <= '0;
        band[p] <= '0;
      end
    end else begin
      row_break <= {column_line_start || column_frame_start || !column_present, row_break[WINDOW_W-1:2]};
      present <= {column_present, present[2:1]};
      line_start <= {column_line_start, line_start[2:1]};
      frame_start <= {column_frame_start, frame_start[2:1]};
      column[2] <= column_index;
      phase[2] <= column_phase;
      slot[2] <= column_slot;
      band[2] <= column_band;
      for (int p = 0; p < 2; p++) begin
        column[p] <= column[p+1];
        phase[p] <= phase[p+1];
        slot[p] <= slot[p+1];
        band[p] <= band[p+1];
      end
    end
  end

  // Keep window columns that lie in the row of position n
  always_comb begin
    window_mask = '0;
    window_mask[CENTER] = present[0];
    for (int j = CENTER - 1; j >= 0; j--) begin
      window_mask[j] = window_mask[j+1] && !row_break[j+1];
    end
    window_mask[CENTER+1] = present[0] && !row_break[CENTER+1];
    window_mask[CENTER+2] = window_mask[CENTER+1] && !row_break[CENTER+2];
  end

  assign row_begin = present[0] && (column[0] == '0);
  assign row_band = band[0];

  // Take the job of position n
  assign reference_energy = reference_energy0 + reference_energy1;

  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_begin || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_present <= 1'b0;
      job_column <= '0;
      job_index <= '0;
      job_count <= '0;
      job_warm <= 1'b0;
    end else begin
      job_present <= present[0];
      job_column <= column[0];
      job_index <= job_count;
      job_count <= job_count + 8'd1;
      if (job_count == 8'd255) begin
        job_warm <= 1'b1;
      end
    end
  end

  // Write PEND0 entries and scored flags. A flag that meets the next entry
  // write waits one cycle, because a job may start 9 cycles after the last.
  assign scored_due = scored_request || scored_pending;
  assign scored_due_index = scored_pending ? scored_pending_index : scored_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scored_pending <= 1'b0;
      scored_pending_index <= '0;
    end else begin
      scored_pending <= scored_due && job_begin;
      if (scored_due && job_begin) begin
        scored_pending_index <= scored_due_index;
      end
    end
  end

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (job_begin || scored_due || entry_write_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write_enable <= 1'b0;
      entry_write_address <= '0;
      entry_full <= 1'b0;
      entry_fields <= '0;
    end else if (job_begin) begin
      entry_write_enable <= 1'b1;
      entry_write_address <= job_count;
      entry_full <= 1'b1;
      entry_fields <= {1'b0, present[0], slot[0], frame_start[0], line_start[0], reference_energy, phase[0]};
    end else if (scored_due) begin
      entry_write_enable <= 1'b1;
      entry_write_address <= scored_due_index;
      entry_full <= 1'b0;
      entry_fields <= 29'(1) << SCORED_BIT;
    end else begin
      entry_write_enable <= 1'b0;
    end
  end

  assign entry_write_data = 32'(entry_fields);
  assign entry_write_mask = entry_full ? 32'h1fff_ffff : 32'(1) << SCORED_BIT;

endmodule
