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

# Cut layer resistances of the technology LEF, which the platform's RC
# script lowers for its placement estimates
proc kit_cut_resistances {} {
  set channel [open $::env(TECH_LEF)]
  set found {}
  set layer ""
  set cut 0
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  close $channel
  if {![dict size $found]} {
    error "no cut layer resistance in $::env(TECH_LEF)"
  }
  return $found
}

# Extraction corners, as capacitance scales of the nominal rules: maximum RC
# with the slow corner, minimum with the fast one
set extraction_corners {slow 1.12 typ 1.0 fast 0.88}

# Write one SPEF a corner from a nominal one, with the capacitance scaled
# for the maximum and minimum RC corners
proc write_corner_spefs {name} {
  global results extraction_corners
  set channel [open $results/$name.spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $extraction_corners {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
      error "no capacitance unit in $results/$name.spef"
    }
    set channel [open $results/${name}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

# Extract the routed layout with the router's own extraction, for the
# stage reports and the clock ECO. With both corners loaded, each reads its
# own file.
proc extract_corners {name} {
  global results
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [kit_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$name.spef
  write_corner_spefs $name
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    foreach corner $scenes {
      read_spef -corner $corner $results/${name}_$corner.spef
    }
  } else {
    read_spef $results/${name}_slow.spef
  }
}
