# Mutant 12 of the row: bit 50 left out of the LB collar's lowest-bit search, in block 2
set -eu
cd "$1"
sed -i 's/^      if (difference\[i\]) begin$/      if (difference[i] \&\& i != 50) begin/' mbist_collar.sv
test "$(grep -c '^      if (difference\[i\] && i != 50) begin$' mbist_collar.sv)" -eq 1
