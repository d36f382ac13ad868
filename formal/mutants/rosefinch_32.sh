# Mutant 32: bit 1 of the count inverted in the down elements' address
set -eu
cd "$1"
sed -i "s/assign address = down ? count ^ last_address : count;/assign address = down ? (count ^ 9'd2) ^ last_address : count;/" mbist_sequencer.sv
grep -q "assign address = down ? (count ^ 9'd2) ^ last_address : count;" mbist_sequencer.sv
