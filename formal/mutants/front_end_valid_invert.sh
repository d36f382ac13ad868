# Known difference of the front end, for the self-test: column_valid loads the inverse of its timing bit
set -eu
cd "$1"
sed -i 's/^      column_valid <= output_load;$/      column_valid <= !output_load;/' column_stream.sv
grep -q '^      column_valid <= !output_load;$' column_stream.sv
