# Signal nets past a memory strip

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(SPINE_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Kinds of net by the module path of their driver, the first match counting.
# A net that crosses only for its scan data pins counts as a scan chain.
set net_kinds {
  "memory test command and result" {*collar* u_mbist*}
  "memory read data" {*.u_lb *.u_lb? u_lane.u_ref? u_lane.u_pend?}
  "column stream" {u_front_end.u_column_stream*}
  "line buffer" {u_front_end.u_line_buffer*}
  "phase unit" {u_front_end.u_phase_unit*}
  "window formers" {u_lane.u_window_former*}
  "candidate addresses" {u_lane.u_candidate_generator*}
  "partial sums" {u_lane.*slice*}
  "job control" {u_lane.u_job_control*}
  "back end and finalize" {u_lane.u_lane_back_end* u_lane.u_finalize*}
  "register band table" {u_register_file.g_band*}
  "registers" {u_register_file* u_bridge*}
  "resets" {*reset* {port rst_n} {port cfg_rst_n}}
  "scan chains" {{port scan_in*}}
  "scan enable and mode" {{port scan_en} {port scan_mode}}
  "result merger" {u_merger*}
  "constants" {(constant)}
  "front end" {u_front_end*}
  "lane" {u_lane*}
}
set scan_data_pin SCD
set clock_gate_pattern sg13g2_*lgcp*
set vertical_layers {Metal2 Metal4}

# Measure the strip and the spine west of it, less the macro halo
set strip [$block findInst $::env(SPINE_STRIP)]
if {$strip eq "NULL"} {
  error "spine crossings: no instance $::env(SPINE_STRIP)"
}
set strip_box [$strip getBBox]
set south [$strip_box yMin]
set north [$strip_box yMax]
set middle [expr {($south + $north) / 2}]
set strip_west [$strip_box xMin]
set strip_east [$strip_box xMax]
set core [$block getCoreArea]
set spine_west [$core xMin]
set spine_east [expr {$strip_west - round($macro_halo * $dbu)}]
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}
puts "spine crossings: strip [$strip getName], y [um $south] to [um $north] um, west edge at x [um $strip_west] um"
puts "spine crossings: spine from x [um $spine_west] to [um $spine_east] um, [um [expr {$spine_east - $spine_west}]] um wide after the $macro_halo um halo"

# Tell the cells that pass one input to their output: buffers, inverters and
# delay cells
set single_input {}
proc single_input {master} {
  global single_input
  set name [$master getName]
  if {![dict exists $single_input $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    dict set single_input $name [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
  }
  return [dict get $single_input $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Collect the clock nets: the clock-typed nets, and all that the clock ports
# reach through buffers, inverters and clock gates, the trunk included
set clock_nets {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
foreach port [concat [list $clock_port] [dict keys $chain_clocks]] {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pass [single_input $master]
    if {[string match $clock_gate_pattern [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pass 1
    }
    if {$pass} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}
puts "spine crossings: [dict size $clock_nets] clock nets"

# Sort each pin to a side of the strip. The strip's own pins lie on one of
# its long edges and count on that edge's side.
proc pin_side {y own} {
  global south north middle
  if {$own} {
    return [expr {$y > $middle ? "north" : "south"}]
  }
  if {$y < $south} {
    return south
  }
  if {$y > $north} {
    return north
  }
  return beside
}

proc net_sides {net {skip_scan 0}} {
  global strip scan_data_pin
  set sides {}
  foreach iterm [$net getITerms] {
    if {$skip_scan && [[$iterm getMTerm] getName] eq $scan_data_pin} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict set sides [pin_side $y [expr {[$iterm getInst] eq $strip}]] 1
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict set sides [pin_side [expr {([$box yMin] + [$box yMax]) / 2}] 0] 1
  }
  return $sides
}

# Name the driver's module, through buffers, and through unnamed logic to the
# nearest cells that kept their module path
proc module_of {name} {
  set last [string last . $name]
  return [expr {$last < 0 ? "(top)" : [string range $name 0 [expr {$last - 1}]]}]
}

proc driver_module {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "(undriven)"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string first . $name] >= 0} {
      return [module_of $name]
    }
    if {![single_input [$inst getMaster]]} {
      break
    }
    set net [lindex [input_nets $inst] 0]
  }
  if {[llength [input_nets $inst]] == 0} {
    return "(constant)"
  }

  # Search the unnamed logic upwards, level by level
  set seen {}
  set level [input_nets $inst]
  for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
    set found {}
    set next {}
    foreach net $level {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          dict incr found "port [$bterm getName]"
        }
        continue
      }
      set name [[$driver getInst] getName]
      if {[string first . $name] >= 0} {
        dict incr found [module_of $name]
      } else {
        lappend next {*}[input_nets [$driver getInst]]
      }
    }
    if {[dict size $found]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $found]]
      return [lindex $ranked 0]
    }
    set level $next
  }
  return "(logic)"
}

proc kind_of {module} {
  global net_kinds
  foreach {kind patterns} $net_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $module]} {
        return $kind
      }
    }
  }
  return "other ($module)"
}

# List a net's wire shapes as {layer via xmin ymin xmax ymax}, each via on
# both of its layers
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc net_shapes {net} {
  global wire_shapes shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [[$via getBottomLayer] getName] 1 {*}$box] [list [[$via getTopLayer] getName] 1 {*}$box]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] 0 {*}$box]
    }
  }
  return $shapes
}

proc beside_strip {ymin ymax} {
  global south north
  return [expr {$ymax > $south && $ymin < $north}]
}

# Find the crossing nets and where their wires pass the strip
set crossing {}
set reaching 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  incr signal_nets
  set sides [net_sides $net]
  if {![dict exists $sides south] || ![dict exists $sides north]} {
    if {[dict exists $sides beside]} {
      incr reaching
    }
    continue
  }
  set module [driver_module $net]
  set sides [net_sides $net 1]
  if {![dict exists $sides south] || ![dict exists $sides north]} {
    set kind "scan chains"
  } else {
    set kind [kind_of $module]
  }
  set places {west {} over {} east {}}
  foreach item [net_shapes $net] {
    lassign $item layer via xmin ymin xmax ymax
    if {$via || ![beside_strip $ymin $ymax]} {
      continue
    }
    if {$xmin < $strip_west} {
      dict set places west $layer 1
    }
    if {$xmax > $strip_west && $xmin < $strip_east} {
      dict set places over $layer 1
    }
    if {$xmax > $strip_east} {
      dict set places east $layer 1
    }
  }
  dict set crossing [$net getName] [list $module $kind [lsort [dict keys [dict get $places west]]] \
    [lsort [dict keys [dict get $places over]]] [lsort [dict keys [dict get $places east]]]]
}
puts "spine crossings: [dict size $crossing] of $signal_nets signal nets have pins both south and north of the strip"
puts "spine crossings: $reaching more reach pins beside the strip from one side only"

# Print each crossing net with its driver and the layers of its wires west
# of, over and east of the strip
proc layer_list {layers} {
  return [expr {[llength $layers] ? [join $layers ,] : "-"}]
}
dict for {name entry} $crossing {
  lassign $entry module kind west over east
  puts [format "spine crossings: net %s from %s (%s), west %s, over %s, east %s" $name $module $kind \
    [layer_list $west] [layer_list $over] [layer_list $east]]
}

# List the tracks of a vertical layer in the spine
proc layer_tracks {name} {
  global block tech spine_west spine_east track_pitch_x dbu
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  if {$grid eq "NULL"} {
    set step [expr {round($track_pitch_x * $dbu)}]
    for {set x [expr {$spine_west + $step / 2}]} {$x < $spine_east} {incr x $step} {
      lappend tracks $x
    }
    return $tracks
  }
  lassign [$grid getGridPatternX 0] origin count step
  if {$step != round($track_pitch_x * $dbu)} {
    puts "spine crossings: $name tracks at [um $step] um, not the $track_pitch_x um of the settings"
  }
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$origin + $index * $step}]
    if {$x >= $spine_west && $x < $spine_east} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Find the tracks that a wire keeps beside the strip by its own spacing rule.
# A track is taken where a wire of the layer's width on it would come closer.
proc taken_tracks {tracks layer_name xmin xmax spacing} {
  global tech
  set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
  set taken {}
  foreach x $tracks {
    if {$x - $half < $xmax + $spacing && $x + $half > $xmin - $spacing} {
      lappend taken $x
    }
  }
  return $taken
}

proc rule_spacing {net layer_name} {
  global tech
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  return $spacing
}

# Take out the tracks of the clock wires beside the strip, the trunk apart
# from the other clock nets, and those under the supply stripes, whose via
# stacks recur at every pair of rails
foreach layer_name $vertical_layers {
  dict set layer_tracks $layer_name [layer_tracks $layer_name]
  dict set layer_count $layer_name [llength [dict get $layer_tracks $layer_name]]
  foreach cause {trunk clock supply} {
    dict set taken $layer_name $cause {}
  }
}
dict for {name -} $clock_nets {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set cause [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk" ? "trunk" : "clock"}]
  set widths {}
  foreach item [net_shapes $net] {
    lassign $item layer via xmin ymin xmax ymax
    if {![beside_strip $ymin $ymax] || $xmax < $spine_west || $xmin > $spine_east} {
      continue
    }
    if {!$via} {
      set width [expr {min($xmax - $xmin, $ymax - $ymin)}]
      if {![dict exists $widths $layer] || $width > [dict get $widths $layer]} {
        dict set widths $layer $width
      }
    }
    # Vias and short jogs across the tracks cross them at one point, so only
    # runs along a track take it
    if {$via || $layer ni $vertical_layers || $ymax - $ymin <= $xmax - $xmin} {
      continue
    }
    set spacing [rule_spacing $net $layer]
    dict set taken $layer $cause [concat [dict get $taken $layer $cause] \
      [taken_tracks [dict get $layer_tracks $layer] $layer $xmin $xmax $spacing]]
  }
  if {[dict size $widths]} {
    set listing {}
    dict for {layer width} $widths {
      lappend listing "$layer [um $width] um, spacing [um [rule_spacing $net $layer]] um"
    }
    puts "spine crossings: clock net $name beside the strip ($cause): [join $listing {; }]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![beside_strip [$box yMin] [$box yMax]] || [$box xMax] < $spine_west || [$box xMin] > $spine_east} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $vertical_layers} {
          set spacing [[$tech findLayer $layer] getSpacing]
          dict set taken $layer supply [concat [dict get $taken $layer supply] \
            [taken_tracks [dict get $layer_tracks $layer] $layer [$box xMin] [$box xMax] $spacing]]
        }
      }
    }
  }
}

# Count the tracks left outside the trunk, outside every clock net, and
# outside the supply's via stacks as well
set totals {all 0 trunk 0 clock 0 supply 0}
foreach layer_name $vertical_layers {
  set trunk [lsort -unique [dict get $taken $layer_name trunk]]
  set clock [lsort -unique [concat $trunk [dict get $taken $layer_name clock]]]
  set supply [lsort -unique [concat $clock [dict get $taken $layer_name supply]]]
  set count [dict get $layer_count $layer_name]
  puts [format "spine crossings: %s %d tracks, %d under the trunk, %d more under other clock nets, %d more under supply vias" \
    $layer_name $count [llength $trunk] [expr {[llength $clock] - [llength $trunk]}] [expr {[llength $supply] - [llength $clock]}]]
  dict incr totals all $count
  dict incr totals trunk [expr {$count - [llength $trunk]}]
  dict incr totals clock [expr {$count - [llength $clock]}]
  dict incr totals supply [expr {$count - [llength $supply]}]
}

# Give the crossing nets' share of the tracks, half at most being the rule
set nets [dict size $crossing]
puts [format "spine crossings: %d tracks on %s, %d outside the trunk, %d outside every clock net, %d outside the clock and the supply" \
  [dict get $totals all] [join $vertical_layers " and "] [dict get $totals trunk] [dict get $totals clock] [dict get $totals supply]]
foreach {label key} {"outside the trunk" trunk "outside every clock net" clock "outside the clock and the supply" supply} {
  set count [dict get $totals $key]
  set share [expr {$count ? 100.0 * $nets / $count : 0.0}]
  puts [format "spine crossings: %d crossing nets on %d tracks %s, %.1f%% (%s)" $nets $count $label $share \
    [expr {$share <= 50.0 ? "within half" : "OVER HALF"}]]
}

# Count the cells placed beside the strip
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $strip_west && [beside_strip [$box yMin] [$box yMax]]} {
    incr cells
  }
}
puts "spine crossings: $cells cells, fill and taps apart, placed in the spine beside the strip"

# Count where the crossing nets run, by their wires
set counts {west 0 over 0 east 0 west_only 0 east_only 0}
set by_layer {}
dict for {name entry} $crossing {
  lassign $entry module kind west over east
  foreach place {west over east} layers [list $west $over $east] {
    if {[llength $layers]} {
      dict incr counts $place
    }
  }
  if {[llength $west] && ![llength $east]} {
    dict incr counts west_only
  }
  if {[llength $east] && ![llength $west]} {
    dict incr counts east_only
  }
  foreach layer $west {
    dict incr by_layer $layer
  }
}
puts [format "spine crossings: %d of %d crossing nets run in the spine beside the strip (%d there alone), %d over the strip, %d east of it (%d there alone)" \
  [dict get $counts west] $nets [dict get $counts west_only] [dict get $counts over] [dict get $counts east] [dict get $counts east_only]]
dict for {layer count} [lsort -stride 2 $by_layer] {
  puts "spine crossings: $count crossing nets have $layer wires in the spine beside the strip"
}

# Break the count down by kind
set kinds {}
dict for {name entry} $crossing {
  dict incr kinds [lindex $entry 1]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $kinds]] {
  puts [format "spine crossings: %4d %s" $count $kind]
}
