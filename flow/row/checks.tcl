# Row checks

source [file join [file dirname [info script]] .. checks.tcl]

# Box of a pin as the layout places it. The first shape of a block pin is
# the block layout's own pin, and the further shapes of its own metal inside
# the block stay out of it.
proc pin_box {term} {
  if {[$term getTypeName] ne "dbITerm" || ![[[$term getInst] getMaster] isBlock]} {
    return [$term getBBox]
  }
  set inst [$term getInst]
  if {[$inst getOrient] ne "R0"} {
    error "check: [$inst getName] is not placed in orientation N"
  }
  lassign [$inst getOrigin] x y
  set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
  return [odb::Rect [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
}

# Fail on a block outside the die, off the grid, overlapping another, or
# whose bus pins miss the next block's
proc check_blocks {} {
  global block dbu block_master block_instances manufacturing_grid
  set die [$block getDieArea]
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set faults 0
  set previous NULL
  foreach name $block_instances {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "check: $name lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check: $name is off the manufacturing grid"
      incr faults
    }
    if {$previous ne "NULL"} {
      if {[$box xMin] != [[$previous getBBox] xMax]} {
        puts "check: $name does not abut [$previous getName]"
        incr faults
      }
      set matched 0
      foreach iterm [$previous getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match pix_out* $pin] && ![string match res_out* $pin]} {
          continue
        }
        set other [$inst findITerm [string map {_out _in} $pin]]
        set out_box [pin_box $iterm]
        set in_box [pin_box $other]
        if {[$out_box xMax] != [$in_box xMin] || [$out_box yMin] != [$in_box yMin] || [$out_box yMax] != [$in_box yMax]} {
          puts "check: [$previous getName]/$pin misses $name"
          incr faults
        } elseif {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [$other getNet]} {
          puts "check: [$previous getName]/$pin is not joined to $name"
          incr faults
        } else {
          incr matched
        }
      }
      puts "check: $matched bus pins of [$previous getName] land on $name"
    }
    set previous $inst
  }
  if {$faults} {
    error "check: $faults block faults"
  }
  puts "check: [llength $block_instances] blocks abutted"
}
