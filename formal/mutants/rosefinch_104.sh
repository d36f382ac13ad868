# Mutant 104: empty positions score candidates
set -eu
cd "$1"
sed -i "88s/&& job_present/\&\& 1'b1/" candidate_generator.sv
sed -n 88p candidate_generator.sv | grep -q "&& 1'b1"
