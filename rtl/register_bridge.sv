// Register bridge
module register_bridge (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        core_block_n,
  input  logic        core_clear_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        cfg_block_n;
  logic        cfg_clear_n;
  logic        request;
  logic        ack_seen;
  logic        ack_rise;
  logic        rdata_clk;
  logic        clk_block_n;
  logic        clk_clear_n;
  logic        request_seen;
  logic        ack_level;
  logic        hold_clk;
  logic [31:0] read_hold;

  // Reset of the requester side
  reset_sync u_bridge_cfg_reset (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .block_n   (cfg_block_n),
    .clear_n   (cfg_clear_n)
  );

  // Register the request, and freeze its fields while the request is up
  always_ff @(posedge cfg_clk or negedge cfg_clear_n) begin
    if (!cfg_clear_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req & cfg_block_n;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_clear_n) begin
    if (!cfg_clear_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (!request) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  // Bring the acknowledge back
  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_clear_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  assign ack_rise = ack_seen & ~reg_ack & cfg_block_n;

  always_ff @(posedge cfg_clk or negedge cfg_clear_n) begin
    if (!cfg_clear_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen & cfg_block_n;
    end
  end

  // Load the read data with the rising acknowledge. The gate also opens
  // during a clear, which two-state simulation needs when the clear is
  // already low at power-up.
  clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (ack_rise | ~cfg_clear_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_clear_n) begin
    if (!cfg_clear_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // Reset of the core side, taken from cfg_rst_n so that a reset of clk
  // alone never withdraws an acknowledge or repeats an access.
  reset_sync u_bridge_clk_reset (
    .clk       (clk),
    .raw_rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .block_n   (clk_block_n),
    .clear_n   (clk_clear_n)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (clk_clear_n),
    .d     (request),
    .q     (request_seen)
  );

  // Perform the access once per request. A request that meets a core
  // reset waits, and core_clear_n is checked as well because the register
  // file is still cleared in the last cycle of a core reset.
  assign access = request_seen & ~ack_level & clk_block_n & core_block_n & core_clear_n;

  always_ff @(posedge clk or negedge clk_clear_n) begin
    if (!clk_clear_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= access | (ack_level & request_seen);
    end
  end

  // Hold the read data, or 0 for a write
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (access | ~clk_clear_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge clk_clear_n) begin
    if (!clk_clear_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= access_write ? 32'd0 : read_data;
    end
  end

endmodule
