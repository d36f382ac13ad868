# Known difference of the lane, for the self-test: bit 29 of result_word driven 0 instead of 1
set -eu
cd "$1"
sed -i "s/assign result_word = {result_fields\[27:26\], 1'b1,/assign result_word = {result_fields[27:26], 1'b0,/" finalize.sv
grep -q "assign result_word = {result_fields\[27:26\], 1'b0," finalize.sv
