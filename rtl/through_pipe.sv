// Through pipe
module through_pipe #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  input  logic             replace,
  input  logic [WIDTH-1:0] replace_data,
  output logic [WIDTH-1:0] west_data,
  output logic [WIDTH-1:0] middle_data,
  output logic [WIDTH-1:0] bus_out
);

  // Leave the stages without reset, so that the bus keeps flowing while
  // the block is in reset.
  always_ff @(posedge clk) begin
    west_data <= bus_in;
    middle_data <= west_data;
    bus_out <= replace ? replace_data : middle_data;
  end

endmodule
