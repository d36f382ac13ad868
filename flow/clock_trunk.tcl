# Clock trunk

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the channels, the gaps between memories over twice a pair's gap
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set channels {}
set south $core_ly
foreach span [lsort -real -index 0 $spans] {
  lassign $span bottom top
  if {$bottom - $south > 2 * $pair_gap} {
    lappend channels [expr {($south + $bottom) / 2}]
  }
  set south [expr {max($south, $top)}]
}
if {$core_uy - $south > 2 * $pair_gap} {
  lappend channels [expr {($south + $core_uy) / 2}]
}

proc clock_cell {name master x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc nearest_channel {y} {
  global channels
  set nearest 0
  set index 0
  foreach center $channels {
    if {abs($y - $center) < abs($y - [lindex $channels $nearest])} {
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# Rising arrival at a pin at the slow corner, mean of early and late
proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trunk: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Collect the buffers of the tree whose branches span more than one
# channel, and the pins below them, whose branches stay in one. The trunk
# replaces only these upper levels, because the tree builder balances the
# branches behind the clock gates, which a tree built below a trunk of
# its own does not get.
proc branch_channels {net} {
  global branch_span clock_buffer_pattern dbu
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $clock_buffer_pattern [[$inst getMaster] getName]]} {
      set below [branch_channels [output_net $inst]]
      dict set branch_span [$inst getName] $below
    } else {
      lassign [$inst getLocation] x y
      set below [list [nearest_channel [expr {$y / double($dbu)}]]]
    }
    set found [lsort -unique [concat $found $below]]
  }
  return $found
}
set root_net [[$block findBTerm $clock_port] getNet]
set branch_span {}
branch_channels $root_net
set upper {}
set cut {}
set level [list $root_net]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $branch_span $name] && [llength [dict get $branch_span $name]] > 1} {
        lappend upper $inst
        lappend next [output_net $inst]
      } else {
        lappend cut $iterm
      }
    }
  }
  set level $next
}

# Record the arrival and channel of each cut pin, then take the upper
# levels out
estimate_parasitics -placement
set branches {}
foreach iterm $cut {
  lassign [[$iterm getInst] getLocation] x y
  set y [expr {$y / double($dbu)}]
  lappend branches [list $iterm [slow_arrival $iterm] [nearest_channel $y] $y]
  $iterm disconnect
}
foreach inst $upper {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set branches [lsort -integer -index 2 [lsort -real -index 1 $branches]]
puts [format "clock trunk: %d upper buffers removed, %d branches to drive" [llength $upper] [llength $branches]]

# Place the trunk up the spine, with a node at every channel and none
# further apart than the trunk spacing
set trunk_x [expr {$core_lx + $clock_trunk_offset}]
set node_ys [list [expr {$core_ly + $clock_trunk_offset}]]
set channel_nodes {}
foreach center $channels {
  set last [lindex $node_ys end]
  set steps [expr {max(1, int(ceil(($center - $last) / $clock_trunk_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend node_ys [expr {$last + ($center - $last) * $step / $steps}]
  }
  lappend channel_nodes [expr {[llength $node_ys] - 1}]
}
set trunk_nets {}
set previous $root_net
foreach y $node_ys {
  set index [llength $trunk_nets]
  set inst [clock_cell clock_trunk_$index $clock_root_buffer $trunk_x $y]
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_trunk_${index}_out]
  [$inst findITerm X] connect $previous
  lappend trunk_nets $previous
}

# Branch off the trunk node of each channel through hub buffers, each of
# which drives the tap buffers of up to a cluster of branches
set taps {}
set hubs {}
set index 0
foreach branch $branches {
  lassign $branch iterm target channel y
  set node [lindex $trunk_nets [lindex $channel_nodes $channel]]
  if {![dict exists $hubs $channel] || [dict get $hubs $channel load] >= $clock_cluster_size} {
    set hub_index [expr {[dict exists $hubs $channel] ? [dict get $hubs $channel count] : 0}]
    set hub [clock_cell clock_hub_c${channel}_$hub_index $clock_root_buffer [expr {$trunk_x + $clock_trunk_offset}] [lindex $channels $channel]]
    [$hub findITerm A] connect $node
    set hub_net [odb::dbNet_create $block clock_hub_c${channel}_${hub_index}_out]
    [$hub findITerm X] connect $hub_net
    lappend trunk_nets $hub_net
    dict set hubs $channel [dict create net $hub_net load 0 count [expr {$hub_index + 1}]]
  }
  set hub_net [dict get $hubs $channel net]
  dict set hubs $channel load [expr {[dict get $hubs $channel load] + 1}]
  set tap [clock_cell clock_tap_$index $clock_root_buffer [expr {$trunk_x + 2 * $clock_trunk_offset}] $y]
  [$tap findITerm A] connect $hub_net
  set net [odb::dbNet_create $block clock_tap_${index}_out]
  [$tap findITerm X] connect $net
  $iterm connect $net
  lappend trunk_nets $net
  lappend taps $tap
  incr index
}

# Delay the early branches with pad buffers ahead of their taps, until the
# registers of every branch centre on those of the latest branch. Branches
# that clock SRAMs alone are left to the step after. Each round learns the
# pad delay from the pads of the round before.
proc clock_sinks {net} {
  global clock_buffer_pattern
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match $clock_buffer_pattern [$master getName]] || [string match sg13g2_*lgcp_* [$master getName]]} {
      lappend sinks {*}[clock_sinks [output_net [$iterm getInst]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set branch_sinks {}
foreach tap $taps {
  set sinks {}
  foreach sink [clock_sinks [output_net $tap]] {
    if {![string match $macro_pattern [[[$sink getInst] getMaster] getName]]} {
      lappend sinks $sink
    }
  }
  lappend branch_sinks $sinks
}
puts "clock trunk: [llength [lsearch -all -exact $branch_sinks {}]] branches clock SRAMs alone"
set pad_count 0
set pad_delay $clock_pad_delay
set pad_cell $clock_pad_buffer
set gaps {}
set pads_added {}
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set new_gaps {}
  foreach sinks $branch_sinks {
    if {![llength $sinks]} {
      lappend new_gaps ""
      continue
    }
    set arrivals [lmap sink $sinks {slow_arrival $sink}]
    lappend new_gaps [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  }
  set gained 0.0
  set counted 0
  foreach before $gaps after $new_gaps added $pads_added {
    if {$added > 0 && $after ne ""} {
      set gained [expr {$gained + ($after - $before)}]
      incr counted $added
    }
  }
  if {$counted} {
    set pad_delay [expr {max(0.01, $gained / $counted)}]
  }
  set gaps $new_gaps
  set centres [lsearch -all -inline -not -exact $gaps ""]
  set latest [tcl::mathfunc::max {*}$centres]
  set lowest [tcl::mathfunc::min {*}$centres]
  if {$pad_cell eq $clock_pad_buffer} {
    set offset $latest
  }
  set pads_added {}
  set added 0
  foreach branch $branches tap $taps gap $gaps {
    # Round the large pads down, since the trunk's latest branch sets the
    # aim, and the small ones to the nearest but a quarter, since it is fixed
    if {$gap eq ""} {
      set pads 0
    } elseif {$pad_cell eq $clock_pad_buffer} {
      set pads [expr {int(($offset - $gap) / $pad_delay)}]
    } else {
      set pads [expr {max(0, round(($offset - $gap) / $pad_delay - 0.25))}]
    }
    lappend pads_added $pads
    lassign $branch iterm target channel y
    for {set pad 0} {$pad < $pads} {incr pad} {
      set input [[$tap findITerm A] getNet]
      set inst [clock_cell clock_pad_[incr pad_count] $pad_cell [expr {$trunk_x + 2 * $clock_trunk_offset}] $y]
      [$tap findITerm A] disconnect
      [$inst findITerm A] connect $input
      set net [odb::dbNet_create $block clock_pad_${pad_count}_out]
      [$inst findITerm X] connect $net
      [$tap findITerm A] connect $net
      lappend trunk_nets $net
      incr added
    }
  }
  puts [format "clock trunk: round %d, branch registers centred at %.3f to %.3f ns, %s pad %.3f ns, %d pads added" \
    $round $lowest $latest $pad_cell $pad_delay $added]

  # Go on with small pads once the large ones are done
  if {!$added && $pad_cell eq $clock_fine_pad_buffer} {
    break
  }
  if {!$added} {
    set pad_cell $clock_fine_pad_buffer
    set pad_delay $clock_fine_pad_delay
  }
}

# Delay each SRAM clock pin ahead of its own leaf buffer, until it arrives
# no earlier than the window below the latest register. The tree builder
# clocks the SRAMs on a shallower tree of their own, which left them up to
# 0.6 ns ahead of the registers.
proc register_pins {} {
  global clock_port macro_pattern
  set pins {}
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match $macro_pattern $cell] && ![string match sg13g2_*lgcp_* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the leaf buffer of each SRAM clock pin, or the pin itself where its
# driver also clocks registers
set sram_leaves {}
foreach inst [$block getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    set driver [$net getFirstOutput]
    set alone [expr {$driver ne "NULL" && [string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]}]
    foreach load [$net getITerms] {
      if {$load ne $driver && ![string match $macro_pattern [[[$load getInst] getMaster] getName]]} {
        set alone 0
      }
    }
    if {$alone} {
      dict lappend sram_leaves [[$driver getInst] getName] $iterm
    } else {
      dict lappend sram_leaves [$inst getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
}
puts "clock trunk: [dict size $sram_leaves] SRAM leaves"

for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set register_latest -1e9
  foreach pin [register_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set register_latest [expr {max($register_latest, ($early + $late) / 2)}]
    }
  }
  set floor [expr {$register_latest - $clock_sram_window}]
  set added 0
  set earliest 1e9
  dict for {leaf sinks} $sram_leaves {
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {slow_arrival $sink}]]
    set earliest [expr {min($earliest, $first)}]
    set pads [expr {round(($floor - $first) / $clock_fine_pad_delay)}]
    set leaf_inst [$block findInst $leaf]
    set input [expr {$leaf_inst ne "NULL" ? [list [$leaf_inst findITerm A]] : $sinks}]
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    if {$leaf_inst ne "NULL"} {
      lassign [$leaf_inst getLocation] x y
    }
    for {set pad 0} {$pad < $pads} {incr pad} {
      set net [[lindex $input 0] getNet]
      set inst [clock_cell clock_pad_[incr pad_count] $clock_fine_pad_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      [$inst findITerm A] connect $net
      set pad_net [odb::dbNet_create $block clock_pad_${pad_count}_out]
      [$inst findITerm X] connect $pad_net
      foreach iterm $input {
        $iterm disconnect
        $iterm connect $pad_net
      }
      lappend trunk_nets $pad_net
      incr added
    }
  }
  puts [format "clock trunk: SRAM round %d, registers up to %.3f ns, SRAM pins from %.3f ns, wanted from %.3f ns, %d pads added" \
    $round $register_latest $earliest $floor $added]
  if {!$added} {
    break
  }
}

# Check the fanout limit on the trunk
foreach net $trunk_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $clock_cluster_size} {
    error "clock trunk: [$net getName] drives $loads cells, over $clock_cluster_size"
  }
}

# Give the trunk wide, spaced wires, and keep its cells
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing_rule
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
