# Netlist with supplies for the chip's LVS

read_db $::env(HANDOFF_DATABASE)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# Write the netlist and the layout again, to compare with the flow's own
write_verilog $::env(HANDOFF_NETLIST)
write_def $::env(HANDOFF_DEF)
