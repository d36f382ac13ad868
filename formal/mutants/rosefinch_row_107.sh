# Mutant 107 of the row: the best-entry write enable without its reset, in block 3
set -eu
cd "$1"
sed -i -e '/^      best_write_enable <= 1.b0;$/d' -e '/^      best_write_enable <= write_next;$/d' lane_back_end.sv
sed -i '/^  assign best_write_data = 32.(write_fields);$/i\
  always_ff @(posedge write_clk) begin\
    best_write_enable <= write_next;\
  end\
' lane_back_end.sv
test "$(grep -c 'best_write_enable <=' lane_back_end.sv)" -eq 1
grep -q '^  always_ff @(posedge write_clk) begin$' lane_back_end.sv
