# Stage loading

# Open a stage's database with its constraints. After the clock tree, the
# constraints see the built tree and the clocks propagate.
proc load_stage {database sdc {clocked 0}} {
  global results block dbu
  read_db $results/$database
  if {$clocked} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

# Give global routing its layers and their capacity
proc set_route_layers {} {
  global signal_layers clock_layers global_route_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
