# Clock trunk, planned for the 3:1 outline
#
# The tree builder's tree is kept below a cut level (its leaf buffers and
# the level above, and every clock gate with its tree); its upper levels
# give way to a trunk of large buffers up the west spine. Each channel's
# cut pins are grouped into clusters, each behind one tap at its centre.
# The trunk reaches the southern channels about 1 ns before the northern
# ones, so each channel's hubs hang on a ladder of pads at its trunk node,
# each hub at the rung that its taps need; single taps get pads only where
# their first register would arrive more than the register window before
# the latest one, and SRAM clock pins are delayed into their window. The
# windows of the specification are used as windows, with their margins,
# and are not balanced tighter, since each pad costs power.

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
# channel or that stand above the cut level, and the pins below them. The
# trunk replaces only these upper buffers, because the tree builder
# balances the branches behind the clock gates, which a tree built below a
# trunk of its own does not get.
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

# Levels of each cell of the tree above the registers: a leaf buffer is
# at level 1, and a clock gate counts as a level
proc node_height {inst} {
  global heights clock_buffer_pattern
  set name [$inst getName]
  if {[dict exists $heights $name]} {
    return [dict get $heights $name]
  }
  set height 1
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set cell [[$load getMaster] getName]
    if {[string match $clock_buffer_pattern $cell] || [string match sg13g2_*lgcp_* $cell]} {
      set height [expr {max($height, 1 + [node_height $load])}]
    }
  }
  dict set heights $name $height
  return $height
}
set heights {}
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
      # The tree builder's buffers above the cut level, or whose branches
      # span channels, give way to the trunk and the channel taps
      if {[dict exists $branch_span $name] && ([llength [dict get $branch_span $name]] > 1 || [node_height $inst] > $clock_cut_height)} {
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
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set cell [[$inst getMaster] getName]
  set height 0
  if {[string match $clock_buffer_pattern $cell] || [string match sg13g2_*lgcp_* $cell]} {
    set height [node_height $inst]
  }
  lappend branches [list $iterm [slow_arrival $iterm] [nearest_channel $y] $y $x $height]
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

# Group the cut pins of each channel by their level, in order across the
# channel, into clusters of up to the cluster size. Each cluster gets a tap
# buffer at its centre, so that its pins share one short net, and the taps
# of a channel hang on hub buffers on the spine, a few to each hub. Pins of
# one level arrive together below their tap.
set clusters {}
set by_level {}
foreach branch $branches {
  lassign $branch iterm target channel y x height
  dict lappend by_level [list $channel $height] $branch
}
dict for {key members} $by_level {
  set members [lsort -real -index 4 $members]
  set count [llength $members]
  set groups [expr {int(ceil($count / double($clock_cluster_size)))}]
  set size [expr {int(ceil($count / double($groups)))}]
  for {set first 0} {$first < $count} {incr first $size} {
    lappend clusters [list {*}$key [lrange $members $first [expr {$first + $size - 1}]]]
  }
}
set clusters [lsort -integer -index 0 $clusters]
set taps {}
set hubs {}
set channel_hubs {}
set cluster_branches {}
set index 0
foreach cluster $clusters {
  lassign $cluster channel height members
  set node [lindex $trunk_nets [lindex $channel_nodes $channel]]
  if {![dict exists $hubs $channel] || [dict get $hubs $channel load] >= $clock_hub_taps} {
    set hub_index [expr {[dict exists $hubs $channel] ? [dict get $hubs $channel count] : 0}]
    set hub [clock_cell clock_hub_c${channel}_$hub_index $clock_root_buffer [expr {$trunk_x + $clock_trunk_offset}] [lindex $channels $channel]]
    [$hub findITerm A] connect $node
    dict lappend channel_hubs $channel $hub
    set hub_net [odb::dbNet_create $block clock_hub_c${channel}_${hub_index}_out]
    [$hub findITerm X] connect $hub_net
    lappend trunk_nets $hub_net
    dict set hubs $channel [dict create net $hub_net load 0 count [expr {$hub_index + 1}]]
  }
  set hub_net [dict get $hubs $channel net]
  dict set hubs $channel load [expr {[dict get $hubs $channel load] + 1}]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 4]}]
    set sum_y [expr {$sum_y + [lindex $member 3]}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  set tap [clock_cell clock_tap_$index $clock_tap_buffer $tap_x $tap_y]
  [$tap findITerm A] connect $hub_net
  set net [odb::dbNet_create $block clock_tap_${index}_out]
  [$tap findITerm X] connect $net
  foreach member $members {
    [lindex $member 0] connect $net
  }
  lappend trunk_nets $net
  lappend taps $tap
  lappend cluster_branches [list $net 0 $channel $tap_y $tap_x $height]
  incr index
}
set branches $cluster_branches
puts [format "clock trunk: %d taps over %d hubs, cut at level %d" [llength $taps] [llength [concat {*}[dict values $channel_hubs]]] $clock_cut_height]

# Delay the early clusters with pads. Each round learns the pad delay from
# the pads of the round before.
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
set branch_srams {}
foreach tap $taps {
  set sinks {}
  set srams {}
  foreach sink [clock_sinks [output_net $tap]] {
    if {![string match $macro_pattern [[[$sink getInst] getMaster] getName]]} {
      lappend sinks $sink
    } else {
      lappend srams $sink
    }
  }
  lappend branch_sinks $sinks
  lappend branch_srams $srams
}
puts "clock trunk: [llength [lsearch -all -exact $branch_sinks {}]] branches clock SRAMs alone"
# The first round builds each channel's ladder, so that pads are shared by
# the taps of a channel; one chain there costs far less than a pad on each
# of its branches. Later rounds pad single taps, but only those whose first
# register arrives more than the register window before the latest one.
proc insert_pad {name cell x y input_iterm} {
  global block trunk_nets
  set input [$input_iterm getNet]
  set inst [clock_cell $name $cell $x $y]
  $input_iterm disconnect
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  $input_iterm connect $net
  lappend trunk_nets $net
  return $inst
}
# Give the trunk wide, spaced wires, before its delays are estimated, since
# the estimate prices a net by its rule
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing_rule
proc rule_trunk {} {
  global trunk_nets ruled
  foreach net $trunk_nets {
    if {![info exists ruled([$net getName])]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      set ruled([$net getName]) 1
    }
  }
}
set pad_count 0
set pad_delay $clock_pad_delay
set gaps {}
set pads_added {}
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  rule_trunk
  estimate_parasitics -placement
  # A branch of SRAM clock pins alone counts from its pins, which may come
  # the SRAM window before the latest register
  set new_gaps {}
  set firsts {}
  set register_last -1e9
  set register_first 1e9
  foreach sinks $branch_sinks srams $branch_srams {
    set shift 0.0
    if {![llength $sinks]} {
      set sinks $srams
      set shift [expr {$clock_sram_window - $clock_register_window}]
    }
    if {![llength $sinks]} {
      lappend new_gaps ""
      lappend firsts ""
      continue
    }
    set arrivals [lmap sink $sinks {slow_arrival $sink}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    lappend new_gaps [expr {($first + $last) / 2 + $shift}]
    lappend firsts [expr {$first + $shift}]
    if {$shift == 0.0} {
      set register_last [expr {max($register_last, $last)}]
      set register_first [expr {min($register_first, $first)}]
    }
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
  if {$round == 0} {
    set offset $latest
    set register_aim [expr {$register_last - $clock_register_window}]
  }
  set pads_added {}
  set added 0
  if {$round == 0} {
    set channel_gaps {}
    # Show each channel's branches, by the tree builder's depth below the cut
    foreach branch $branches gap $gaps sinks $branch_sinks tap $taps {
      lassign $branch net target channel y x height
      if {$gap ne ""} {
        set gates 0
        foreach iterm [$net getITerms] {
          if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
            incr gates
          }
        }
        dict lappend channel_gaps $channel [list $gap [format "%.2f (level %d, %d pins, %d gates, %d registers, x %.0f)" $gap $height [expr {[llength [$net getITerms]] - 1}] $gates [llength $sinks] $x]]
      }
    }
    dict for {channel list} $channel_gaps {
      foreach entry [lsort -real -index 0 $list] {
        puts "clock trunk: C$channel cluster [lindex $entry 1]"
      }
    }
    # A ladder of pads for each channel: its hubs take their taps in order
    # of the delay that these need, and each hub joins the ladder where the
    # least of its taps' needs is met, rounded down
    set tap_pads {}
    set chain_report {}
    dict for {channel hub_list} $channel_hubs {
      set needs {}
      foreach branch $branches tap $taps gap $gaps {
        lassign $branch net target tap_channel
        if {$tap_channel == $channel} {
          lappend needs [list $tap [expr {$gap eq "" ? 0.0 : $offset - $gap}]]
        }
      }
      set needs [lsort -real -index 1 $needs]
      set node [[[lindex $hub_list 0] findITerm A] getNet]
      set steps {}
      set hub_index 0
      for {set first 0} {$first < [llength $needs]} {incr first $clock_hub_taps} {
        set hub [lindex $hub_list $hub_index]
        set group [lrange $needs $first [expr {$first + $clock_hub_taps - 1}]]
        set step [expr {max(0, int([lindex $group 0 1] / $pad_delay))}]
        set hub_net [output_net $hub]
        foreach entry $group {
          set tap_iterm [[lindex $entry 0] findITerm A]
          $tap_iterm disconnect
          $tap_iterm connect $hub_net
          dict set tap_pads [[lindex $entry 0] getName] $step
        }
        lappend steps [list $hub $step]
        incr hub_index
      }
      set length [tcl::mathfunc::max 0 {*}[lmap entry $steps {lindex $entry 1}]]
      set chain_nets [list $node]
      for {set pad 0} {$pad < $length} {incr pad} {
        set inst [clock_cell clock_delay_c${channel}_$pad $clock_pad_buffer [expr {$trunk_x + $clock_trunk_offset}] [lindex $channels $channel]]
        [$inst findITerm A] connect [lindex $chain_nets end]
        set chain_net [odb::dbNet_create $block clock_delay_c${channel}_${pad}_out]
        [$inst findITerm X] connect $chain_net
        lappend trunk_nets $chain_net
        lappend chain_nets $chain_net
      }
      foreach entry $steps {
        lassign $entry hub step
        [$hub findITerm A] disconnect
        [$hub findITerm A] connect [lindex $chain_nets $step]
      }
      incr added $length
      lappend chain_report [format "C%s %d pads, hubs at %s" $channel $length [join [lmap entry $steps {lindex $entry 1}] /]]
    }
    foreach tap $taps {
      lappend pads_added [dict get $tap_pads [$tap getName]]
    }
    puts [format "clock trunk: round 0, branch registers centred at %.3f to %.3f ns, ladders of %s pads (%.3f ns): %s" \
      $lowest $latest $clock_pad_buffer $pad_delay [join $chain_report "; "]]
    continue
  }
  foreach branch $branches tap $taps gap $gaps first $firsts {
    # The fewest pads that bring the branch's first register into the
    # window below the latest register
    if {$gap eq ""} {
      set pads 0
    } else {
      set pads [expr {max(0, int(ceil(($register_aim - $first) / $pad_delay)))}]
    }
    lappend pads_added $pads
    lassign $branch iterm target channel y x
    for {set pad 0} {$pad < $pads} {incr pad} {
      insert_pad clock_pad_branch_[incr pad_count] $clock_pad_buffer $x $y [$tap findITerm A]
      incr added
    }
  }
  puts [format "clock trunk: round %d, branch registers centred at %.3f to %.3f ns, registers %.3f to %.3f ns, %s pad %.3f ns, %d pads added" \
    $round $lowest $latest $register_first $register_last $clock_pad_buffer $pad_delay $added]
  if {!$added} {
    break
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

proc register_latest {} {
  set latest -1e9
  foreach pin [register_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set latest [expr {max($latest, ($early + $late) / 2)}]
    }
  }
  return $latest
}

# LB's read leaves no margin, so its clock pin is aimed ahead of its
# capture registers, as far as the skew window allows. Each LB bank leads
# its own capture registers.
proc early_wanted {register_latest capture} {
  global clock_early_window clock_early_lead
  set capture_earliest 1e9
  foreach pin [get_pins -of_objects [get_cells $capture] -filter "is_register_clock == 1"] {
    lassign [arrival_spread [list $pin] slow] arrival
    set capture_earliest [expr {min($capture_earliest, $arrival)}]
  }
  set wanted [expr {max($register_latest - $clock_early_window, $capture_earliest - $clock_early_lead)}]
  return [list $wanted $capture_earliest]
}

# Move LB's clock pin up the tree a buffer at a time while it arrives after
# its wanted time, and remove a buffer that it leaves without loads. The pads
# below then delay the pin into place.
foreach {clock_early_sram clock_early_capture} $clock_early_banks {
  set early_inst [$block findInst $clock_early_sram]
  set early_iterm [$early_inst findITerm $clock_early_pin]
  set early_pins [list $early_iterm]
  foreach {bist clock} [bist_clock_pins] {
    if {$clock eq $early_iterm} {
      lappend early_pins $bist
    }
  }
  for {set level 0} {$level < 4} {incr level} {
    rule_trunk
    estimate_parasitics -placement
    lassign [early_wanted [register_latest] $clock_early_capture] wanted capture_earliest
    set first [slow_arrival $early_iterm]
    puts [format "clock trunk: LB clock pin %.3f ns, capture registers from %.3f ns, wanted from %.3f ns" \
      $first $capture_earliest $wanted]
    if {$first <= $wanted} {
      break
    }
    set net [$early_iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      puts "clock trunk: LB clock pin is driven by no buffer, left in place"
      break
    }
    # Skip a net that is at the fanout limit for the nearest one above it with room
    set parent [[[$driver getInst] findITerm A] getNet]
    while {[llength [$parent getITerms]] - 1 >= $clock_cluster_size} {
      set above [$parent getFirstOutput]
      if {$above eq "NULL" || ![string match $clock_buffer_pattern [[[$above getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$above getInst] findITerm A] getNet]
    }
    set parent_loads [expr {[llength [$parent getITerms]] - 1}]
    if {$parent_loads >= $clock_cluster_size} {
      puts "clock trunk: [$parent getName] drives $parent_loads cells, LB clock pin left in place"
      break
    }
    foreach iterm $early_pins {
      $iterm disconnect
      $iterm connect $parent
    }

    # Go back where the move lands below the window. A pad can delay the pin
    # back into it, but routed and extracted that left the skew over its
    # margin in both products.
    rule_trunk
    estimate_parasitics -placement
    set floor [expr {[register_latest] - $clock_early_window}]
    set moved [slow_arrival $early_iterm]
    if {$moved < $floor} {
      foreach iterm $early_pins {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock trunk: LB clock pin on [$parent getName] would arrive at %.3f ns, under %.3f ns, left on [$net getName]" \
        $moved $floor]
      break
    }
    puts "clock trunk: LB clock pin moved from [$net getName] to [$parent getName]"
    if {[llength [$net getITerms]] == 1} {
      set index [lsearch -exact $trunk_nets $net]
      if {$index >= 0} {
        set trunk_nets [lreplace $trunk_nets $index $index]
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# Find the leaf buffer of each SRAM port's clock pins, or the port itself
# where its driver also clocks registers. A port's clock and BIST clock
# pins stay together as one sink.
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
      dict lappend sram_leaves [$inst getName]/[string index [[$iterm getMTerm] getName] 0] $iterm
    }
  }
}
puts "clock trunk: [dict size $sram_leaves] SRAM leaves"

# Find the leaf buffers of LB's capture registers, which are delayed
# towards the latest register so that LB's lead on them grows
set capture_leaves {}
foreach {clock_early_sram clock_early_capture} $clock_early_banks {
  foreach pin [get_pins -of_objects [get_cells $clock_early_capture] -filter "is_register_clock == 1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      dict lappend capture_leaves [[$driver getInst] getName] $iterm
    }
  }
}
puts "clock trunk: [dict size $capture_leaves] leaves of LB's capture registers"

# Put a pad ahead of a leaf buffer, or ahead of its sinks where it has none
proc add_pad {leaf sinks {master ""}} {
  global block dbu pad_count trunk_nets clock_fine_pad_buffer
  if {$master eq ""} {
    set master $clock_fine_pad_buffer
  }
  set leaf_inst [$block findInst $leaf]
  set input [expr {$leaf_inst ne "NULL" ? [list [$leaf_inst findITerm A]] : $sinks}]
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  if {$leaf_inst ne "NULL"} {
    lassign [$leaf_inst getLocation] x y
  }
  set net [[lindex $input 0] getNet]
  set inst [clock_cell clock_pad_sram_[incr pad_count] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  [$inst findITerm A] connect $net
  set pad_net [odb::dbNet_create $block clock_pad_sram_${pad_count}_out]
  [$inst findITerm X] connect $pad_net
  foreach iterm $input {
    $iterm disconnect
    $iterm connect $pad_net
  }
  lappend trunk_nets $pad_net
  return [list $inst $net $input]
}

# Take a pad out again, its loads back on the net that fed it
proc remove_pad {pad} {
  global trunk_nets
  lassign $pad inst net input
  set pad_net [[$inst findITerm X] getNet]
  foreach iterm $input {
    $iterm disconnect
    $iterm connect $net
  }
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $pad_net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $pad_net
}

# Try no pad and each pad master ahead of a leaf, measured on the
# placement's estimate because a pad's delay depends on its load. Keep the
# earliest or the latest choice whose sinks arrive from low to high, else
# the one nearest that range.
proc try_pads {leaf sinks low high prefer} {
  global clock_trial_pads
  set choices {}
  foreach master [concat [list {}] $clock_trial_pads] {
    if {$master ne ""} {
      set pad [add_pad $leaf $sinks $master]
    }
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap sink $sinks {slow_arrival $sink}]]
    if {$master ne ""} {
      remove_pad $pad
    }
    set miss [expr {$arrival < $low ? $low - $arrival : ($arrival > $high ? $arrival - $high : 0.0)}]
    puts [format "clock trunk: %s ahead of %s would put its sinks at %.3f ns" [expr {$master eq "" ? "no pad" : $master}] $leaf $arrival]
    set order [expr {$prefer eq "early" ? $arrival : -$arrival}]
    lappend choices [list $miss $order $master $arrival]
  }
  lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $choices]] 0] miss order master arrival
  if {$master ne ""} {
    add_pad $leaf $sinks $master
  }
  return [list $master $arrival]
}

for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  rule_trunk
  estimate_parasitics -placement
  set register_latest [register_latest]
  set floor [expr {$register_latest - $clock_sram_window}]
  set early_targets {}
  foreach {clock_early_sram clock_early_capture} $clock_early_banks {
    dict set early_targets $clock_early_sram [early_wanted $register_latest $clock_early_capture]
  }

  set added 0
  set earliest 1e9
  set trials {}
  dict for {leaf sinks} $sram_leaves {
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {slow_arrival $sink}]]
    set earliest [expr {min($earliest, $first)}]
    set sram [[[lindex $sinks 0] getInst] getName]
    if {[dict exists $early_targets $sram]} {
      lassign [dict get $early_targets $sram] early_floor capture_earliest
      puts [format "clock trunk: %s clock pin %.3f ns, capture registers from %.3f ns, wanted from %.3f ns" \
        $sram $first $capture_earliest $early_floor]
      if {$round == 0} {
        lappend trials $leaf $sinks [expr {$register_latest - $clock_early_window}] $capture_earliest early
      }
      continue
    }
    set pads [expr {round(($floor - $first) / $clock_fine_pad_delay)}]
    for {set pad 0} {$pad < $pads} {incr pad} {
      add_pad $leaf $sinks
      incr added
    }
  }

  # Delay the capture registers' leaves towards the latest register
  dict for {leaf sinks} $capture_leaves {
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {slow_arrival $sink}]]
    if {$first < $register_latest - $clock_capture_window} {
      lappend trials $leaf $sinks -1e9 $register_latest late
    }
  }

  # Try the pads of LB and its capture registers one at a time
  foreach {leaf sinks low high prefer} $trials {
    lassign [try_pads $leaf $sinks $low $high $prefer] master arrival
    if {$master ne ""} {
      incr added
      puts [format "clock trunk: %s ahead of %s, sinks at %.3f ns for %.3f to %.3f ns" $master $leaf $arrival $low $high]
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

# Keep the trunk's cells
rule_trunk
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
