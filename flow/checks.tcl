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

# List each memory port's BIST clock pin with the port's clock pin
proc bist_clock_pins {} {
  global block macro_pattern
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match $macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regsub {_BIST_CLK$} $name {_CLK} clock_name]} {
        lappend pairs $iterm [$inst findITerm $clock_name]
      }
    }
  }
  return $pairs
}

# Fail on a BIST clock pin that is not on its port's clock net. The
# macro's model times the read data from the port's clock pin alone, so a
# BIST clock on another branch would launch reads that no path reports.
proc check_clock_pairs {} {
  set pairs 0
  set faults 0
  foreach {bist clock} [bist_clock_pins] {
    set pin "[[$bist getInst] getName]/[[$bist getMTerm] getName]"
    set bist_net [$bist getNet]
    set clock_net [$clock getNet]
    if {$bist_net eq "NULL" || $clock_net eq "NULL"} {
      puts "check: $pin or its port's clock pin is unconnected"
      incr faults
    } elseif {$bist_net ne $clock_net} {
      puts "check: $pin is on [$bist_net getName], its port's clock pin on [$clock_net getName]"
      incr faults
    }
    incr pairs
  }
  if {$faults} {
    error "check: $faults of $pairs BIST clock pins off their port's clock net"
  }
  if {!$pairs} {
    error "check: no BIST clock pins found"
  }
  puts "check: $pairs BIST clock pins on their port's clock net"
}
