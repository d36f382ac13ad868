# Mutant 104: empty positions score candidates
set -eu
cd "$1"
sed -i "86s/&& job_present/\&\& 1'b1/" candidate_generator.sv
sed -n 86p candidate_generator.sv | grep -q "&& 1'b1"
