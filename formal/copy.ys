# Read one copy of the design
read_verilog -lib cells.v
read_slang -f sources.f
hierarchy -auto-top
proc
chformal -remove
flatten

# Resolve the don't-care inputs that proc leaves in muxes
opt_expr -mux_undef
opt_clean
setundef -zero

rename -top design
write_json raw.json
