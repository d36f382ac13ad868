# Caught mutant 14 of the block, for the self-test: every register access taken as a write
set -eu
cd "$1"
sed -i "s/read_hold <= access_write ? 32'd0 : read_data;/read_hold <= 1'b1 ? 32'd0 : read_data;/" register_bridge.sv
sed -i "s/\.write               (access_write),/.write               (1'b1),/" rosefinch_body.svh
grep -q "read_hold <= 1'b1 ? 32'd0 : read_data;" register_bridge.sv
grep -q ".write               (1'b1)," rosefinch_body.svh
