# Row clock tree, timing repair and antenna cells

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] cells.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

load_row_stage 3_place.odb
set core [$block getCoreArea]

# Build each clock's tree from its south pin: a root buffer at the pin and
# one branch buffer halfway between each pair of blocks, so that the four
# clock pins sit at equal wire lengths from the root
set tree_nets {}
set tree_cells {}
set level 0
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    lappend sinks [list [lindex [pin_centre $iterm] 0] $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  if {[llength $sinks] != 4} {
    error "clock tree: $port reaches [llength $sinks] pins, not 4"
  }
  set y [expr {[$core yMin] + round([lindex $clock_row_offset $level] * $dbu)}]
  lassign [pin_centre [$block findBTerm $port]] root_x
  set root [new_cell clock_root_$port $clock_root_buffer $root_x $y]
  [$root findITerm A] connect $net
  set root_net [odb::dbNet_create $block clock_root_${port}_out]
  [$root findITerm X] connect $root_net
  lappend tree_nets $root_net
  lappend tree_cells $root
  foreach branch {0 1} {
    set pair [lrange $sinks [expr {2 * $branch}] [expr {2 * $branch + 1}]]
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set buffer [new_cell clock_branch_${port}_$branch $clock_branch_buffer $x $y]
    [$buffer findITerm A] connect $root_net
    set branch_net [odb::dbNet_create $block clock_branch_${port}_${branch}_out]
    [$buffer findITerm X] connect $branch_net
    foreach sink $pair {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $branch_net
    }
    lappend tree_nets $branch_net
    lappend tree_cells $buffer
  }
  incr level
}
global_connect
detailed_placement
foreach inst $tree_cells {
  lassign [$inst getLocation] x y
  puts [format "clock tree: %s at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus LOCKED
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Read the constraints again on the tree's wires, so that the ports count
# from the blocks' registers behind the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_row_constraints $::env(ROW_SDC_FILE)
report_stage 4_cts_built 0

# Repair limits, setup and hold on the block models at both corners. Each
# round may add as many buffers as there are cells, and stops with an error
# at that count, so the next round goes on from there.
repair_design
repair_timing -setup -setup_margin $setup_margin
for {set round 0} {$round < $hold_rounds} {incr round} {
  set worst [worst_slack -min]
  puts [format "hold: round %d, worst %.3f ns" $round $worst]
  if {$worst >= $hold_margin} {
    break
  }
  catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message
}
detailed_placement
check_placement -verbose

# Put an antenna cell beside every block input that a row wire reaches,
# and beside every row gate that a block drives, because the block's
# abstract can't show the router what hangs behind its pins
proc is_block_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}
foreach net $tree_nets {
  unset_dont_touch [get_nets [$net getName]]
}
set diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set from_block [expr {$driver ne "NULL" && [is_block_pin $driver]}]
  set targets {}
  foreach iterm [$net getITerms] {
    if {$from_block && ![$iterm isOutputSignal] && ![is_block_pin $iterm]} {
      lappend targets $iterm
    } elseif {!$from_block && [$iterm isInputSignal] && [is_block_pin $iterm]} {
      lappend targets $iterm
    }
  }
  foreach iterm $targets {
    lassign [pin_centre $iterm] x y
    set diode [new_cell antenna_[incr diodes] $antenna_cell $x [expr {$y - round($antenna_offset * $dbu)}]]
    [$diode findITerm A] connect $net
  }
}
puts "antenna: $diodes cells beside block pins and the gates that blocks drive"
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_row_constraints $::env(ROW_SDC_FILE)
report_stage 4_cts 0

check_blocks
check_constraints

write_db $results/4_cts.odb
write_def $results/4_cts.def
