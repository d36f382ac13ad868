# Mutant 97: C2's armed flag toggles instead of holding once its test ends
set -eu
cd "$1"
sed -e 's/^module mbist_collar #(/module mbist_collar_mutant #(/' \
    -e 's/armed <= ~next_restart & (armed | next_test);/armed <= ~next_restart \& (~armed | next_test);/' \
    mbist_collar.sv > mbist_collar_mutant.sv
perl -0pi -e 's/\bmbist_collar(\s*#\((?:(?!mbist_collar).)*?\)\s*u_ref_collar1 \()/mbist_collar_mutant$1/s' lane.sv
grep -q 'armed <= ~next_restart & (~armed | next_test);' mbist_collar_mutant.sv
test "$(grep -c '^  mbist_collar_mutant #($' lane.sv)" -eq 1
