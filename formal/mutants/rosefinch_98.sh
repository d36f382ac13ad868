# Mutant 98: the zero-energy flag of the new candidate reads as 0
set -eu
cd "$1"
sed -i "315,325s/stage8_energy_zero/1'b0/g" lane_back_end.sv
test "$(grep -c "1'b0 && !stage8_best_energy_zero\|(1'b0 && stage8_best_energy_zero\|!1'b0 && stage8_best_energy_zero" lane_back_end.sv)" -eq 3
