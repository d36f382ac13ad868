# Mutant 26: LB's test read enable held high outside the blocking cycle
set -eu
cd "$1"
sed -e 's/^module mbist_collar #(/module mbist_collar_mutant #(/' \
    -e "s/assign bist_read\[m\] = read & select\[m\] & block_n;/assign bist_read[m] = 1'b1 \& block_n;/" \
    mbist_collar.sv > mbist_collar_mutant.sv
perl -0pi -e 's/\bmbist_collar(\s*#\((?:(?!mbist_collar).)*?\)\s*u_lb_collar \()/mbist_collar_mutant$1/s' line_buffer.sv
grep -q "assign bist_read\[m\] = 1'b1 & block_n;" mbist_collar_mutant.sv
test "$(grep -c '^  mbist_collar_mutant #($' line_buffer.sv)" -eq 1
