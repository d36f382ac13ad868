# Mutant 7: the core-side bridge reset blocks with the raw reset
set -eu
cd "$1"
sed -e 's/^module reset_sync (/module reset_sync_mutant (/' \
    -e 's/assign block_n = scan_mode ? raw_rst_n : stage2;/assign block_n = !scan_mode ? raw_rst_n : stage2;/' \
    reset_sync.sv > reset_sync_mutant.sv
sed -i 's/^  reset_sync u_bridge_clk_reset (/  reset_sync_mutant u_bridge_clk_reset (/' register_bridge.sv
grep -q '!scan_mode ? raw_rst_n : stage2' reset_sync_mutant.sv
grep -q 'reset_sync_mutant u_bridge_clk_reset' register_bridge.sv
