# Layout checks

# Fail on a memory outside the core, off the grid or overlapping another
proc check_macros {} {
  global block dbu macro_pattern manufacturing_grid
  set core [$block getCoreArea]
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![string match $macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check: $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "check: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "check: $faults macro faults"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Fail on a supply pin that no supply net reaches, or a broken grid
proc check_supplies {} {
  global block reports
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr faults
      }
    }
  }
  if {$faults} {
    error "check: $faults supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
  }
  puts "check: every supply pin connected"
}

# Fail on an unconstrained endpoint or another gap in the constraints
proc check_constraints {} {
  global reports
  check_setup -verbose > $reports/check_setup.rpt
  set report [open $reports/check_setup.rpt]
  set text [string trim [read $report]]
  close $report
  if {$text ne ""} {
    puts $text
    error "check: the constraints leave gaps"
  }
  puts "check: constraints complete"
}
