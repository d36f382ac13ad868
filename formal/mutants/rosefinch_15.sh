# Mutant 15: the camera 1 history gate always open
set -eu
cd "$1"
sed -e 's/^module residual_filter (/module residual_filter_mutant (/' \
    -e "s/\.enable    (load || !rst_n),/.enable    (load || 1'b1),/" \
    residual_filter.sv > residual_filter_mutant.sv
sed -i 's/^  residual_filter u_camera1_filter (/  residual_filter_mutant u_camera1_filter (/' front_end.sv
grep -q "(load || 1'b1)" residual_filter_mutant.sv
grep -q 'residual_filter_mutant u_camera1_filter' front_end.sv
