// Register file
module register_file #(
  parameter int WINDOW_W = 6,
  parameter int COLUMN_BITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  input  logic         overrun_event,
  input  logic         row_long_event,
  input  logic         drop_event,
  input  logic         flushing,
  input  logic         waiting,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [2:0]   mbist_fail_memory,
  input  logic [5:0]   mbist_fail_bit,
  input  logic [8:0]   mbist_fail_address,
  output logic [1:0]   select_head,
  output logic [1:0]   select_slot,
  output logic [9:0]   band_rows,
  output logic [511:0] band_table,
  output logic         flush,
  output logic         mbist_start,
  output logic         mbist_check,
  output logic [2:0]   mbist_check_memory,
  output logic [5:0]   mbist_check_bit,
  output logic [8:0]   mbist_check_address
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL = 8'h01;
  localparam logic [7:0]  ADDRESS_SELECT = 8'h02;
  localparam logic [7:0]  ADDRESS_BAND_ROWS = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h04;
  localparam logic [7:0]  ADDRESS_MBIST_CTRL = 8'h05;
  localparam logic [7:0]  ADDRESS_MBIST_STATUS = 8'h06;
  localparam logic [3:0]  PAGE_BAND = 4'h1;
  // Bits 15:8 give the row length in units of 1,024 pixels
  localparam logic [31:0] ID_VALUE = 32'h5253_0000 + (32'(1) << (COLUMN_BITS - 2)) + 32'(WINDOW_W);

  logic        write_strobe;
  logic        ctrl_write;
  logic        select_write;
  logic        band_rows_write;
  logic        status_write;
  logic        mbist_ctrl_write;
  logic        mbist_ctrl_clk;
  logic        select_clk;
  logic        band_rows_clk;
  logic        overrun_flag;
  logic        drop_flag;
  logic        row_long_flag;
  logic [15:0] band_write;
  logic        clearing;

  // Keep the gated clocks running during a clear. A clear that is already
  // low at power-up makes no edge, and two-state simulation would then
  // leave the gated flops uncleared.
  assign clearing = ~rst_n;

  // Decode the write strobes
  assign write_strobe = access & write;
  assign ctrl_write = write_strobe & (address == ADDRESS_CTRL);
  assign select_write = write_strobe & (address == ADDRESS_SELECT);
  assign band_rows_write = write_strobe & (address == ADDRESS_BAND_ROWS);
  assign status_write = write_strobe & (address == ADDRESS_STATUS);
  assign mbist_ctrl_write = write_strobe & (address == ADDRESS_MBIST_CTRL) & ~mbist_busy;

  // SELECT
  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_write | clearing),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_head <= '0;
      select_slot <= '0;
    end else begin
      select_head <= write_data[1:0];
      select_slot <= write_data[5:4];
    end
  end

  // BAND_ROWS
  clock_gate u_band_rows_gate (
    .clk       (clk),
    .enable    (band_rows_write | clearing),
    .scan_en   (scan_en),
    .gated_clk (band_rows_clk)
  );

  always_ff @(posedge band_rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_rows <= 10'd48;
    end else begin
      band_rows <= write_data[9:0];
    end
  end

  // Band table
  for (genvar b = 0; b < 16; b++) begin : g_band
    logic        band_clk;
    logic [31:0] band;

    assign band_write[b] = write_strobe & (address == {PAGE_BAND, 4'(b)});

    clock_gate u_band_gate (
      .clk       (clk),
      .enable    (band_write[b] | clearing),
      .scan_en   (scan_en),
      .gated_clk (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        band <= '0;
      end else begin
        band <= write_data;
      end
    end

    assign band_table[32*b +: 32] = band;
  end

  // Set the sticky flags, letting an event win over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      drop_flag <= 1'b0;
      row_long_flag <= 1'b0;
    end else begin
      overrun_flag <= overrun_event | (overrun_flag & ~(status_write & write_data[0]));
      drop_flag <= drop_event | (drop_flag & ~(status_write & write_data[1]));
      row_long_flag <= row_long_event | (row_long_flag & ~(status_write & write_data[2]));
    end
  end

  // Pulse the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= ctrl_write & write_data[0];
    end
  end

  // MBIST_CTRL, left alone while a test runs
  clock_gate u_mbist_ctrl_gate (
    .clk       (clk),
    .enable    (mbist_ctrl_write | clearing),
    .scan_en   (scan_en),
    .gated_clk (mbist_ctrl_clk)
  );

  always_ff @(posedge mbist_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_check <= 1'b0;
      mbist_check_memory <= '0;
      mbist_check_bit <= '0;
      mbist_check_address <= '0;
    end else begin
      mbist_check <= write_data[1];
      mbist_check_memory <= write_data[6:4];
      mbist_check_bit <= write_data[13:8];
      mbist_check_address <= write_data[24:16];
    end
  end

  assign mbist_start = mbist_ctrl_write & write_data[0];

  // Read multiplexer
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
      end
      ADDRESS_SELECT: begin
        read_data[1:0] = select_head;
        read_data[5:4] = select_slot;
      end
      ADDRESS_BAND_ROWS: begin
        read_data[9:0] = band_rows;
      end
      ADDRESS_STATUS: begin
        read_data[0] = overrun_flag;
        read_data[1] = drop_flag;
        read_data[2] = row_long_flag;
        read_data[8] = flushing;
        read_data[9] = waiting;
      end
      ADDRESS_MBIST_CTRL: begin
        read_data[1] = mbist_check;
        read_data[6:4] = mbist_check_memory;
        read_data[13:8] = mbist_check_bit;
        read_data[24:16] = mbist_check_address;
      end
      ADDRESS_MBIST_STATUS: begin
        read_data[0] = mbist_busy;
        read_data[1] = mbist_done;
        read_data[2] = mbist_pass;
        read_data[6:4] = mbist_fail_memory;
        read_data[13:8] = mbist_fail_bit;
        read_data[24:16] = mbist_fail_address;
      end
      default: begin
        if (address[7:4] == PAGE_BAND) begin
          read_data = band_table[32*address[3:0] +: 32];
        end
      end
    endcase
  end

endmodule
