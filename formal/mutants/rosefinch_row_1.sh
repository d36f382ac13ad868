# Mutant 1 of the row: the row 3 line buffer gate always open, in block 3
set -eu
cd "$1"
sed -i 's/\.enable    (capture\[row\] || !rst_n),/.enable    (capture[row] || (row == 3) || !rst_n),/' line_buffer.sv
grep -q 'capture\[row\] || (row == 3) || !rst_n' line_buffer.sv
