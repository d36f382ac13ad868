# Mutant 92: the LB collar's test flag, which drives BIST_EN, without its clear
set -eu
cd "$1"
sed -e 's/^module mbist_collar #(/module mbist_collar_mutant #(/' \
    -e '/^      test <= 1.b0;$/d' -e '/^      test <= next_test;$/d' \
    mbist_collar.sv > mbist_collar_mutant.sv
sed -i '/^  \/\/ Register the command$/i\
  always_ff @(posedge test_clk) begin\
    test <= next_test;\
  end\
' mbist_collar_mutant.sv
perl -0pi -e 's/\bmbist_collar(\s*#\((?:(?!mbist_collar).)*?\)\s*u_lb_collar \()/mbist_collar_mutant$1/s' line_buffer.sv
test "$(grep -c 'test <=' mbist_collar_mutant.sv)" -eq 1
grep -q '^  always_ff @(posedge test_clk) begin$' mbist_collar_mutant.sv
test "$(grep -c '^  mbist_collar_mutant #($' line_buffer.sv)" -eq 1
