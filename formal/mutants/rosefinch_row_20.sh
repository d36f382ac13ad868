# Mutant 20 of the row: the pixel load held at 1, in block 0
set -eu
cd "$1"
sed -i "s/assign pixel_load = issue_valid & issue_present;/assign pixel_load = 1'b1;/" front_end.sv
grep -q "assign pixel_load = 1'b1;" front_end.sv
