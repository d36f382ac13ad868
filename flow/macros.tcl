# Macro placement

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the memories by master and role
set roles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $macro_pattern $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_1P_* $master]} {
    set role [expr {[string match *.u_lb1.* $name] ? "lb1" : "lb"}]
  } elseif {[regexp -nocase {(ref|pend)_?([0-9])[^.]*\.[^.]*$} $name -> kind number]} {
    set role [string tolower $kind]$number
  } else {
    error "macros: no role for $name ($master)"
  }
  if {[dict exists $roles $role]} {
    error "macros: $name and [[dict get $roles $role] getName] both take role $role"
  }
  dict set roles $role $inst
}
foreach role {lb ref0 ref1 ref2 ref3 pend0 pend1} {
  if {![dict exists $roles $role]} {
    error "macros: no memory found for $role"
  }
}

# Share the free height out by the cell area of each channel's units.
# Only cells that kept their module path count, since synthesis names
# most gates at the top.
set channel_area {c0 0.0 c1 0.0 c2 0.0 c3 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match $macro_pattern [$master getName]] || [string first . $name] < 0} {
    continue
  }
  set channel c0
  foreach candidate {c1 c2 c3} {
    foreach pattern [dict get $channel_units $candidate] {
      if {[string match $pattern $name]} {
        set channel $candidate
        break
      }
    }
    if {$channel ne "c0"} {
      break
    }
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict set channel_area $channel [expr {[dict get $channel_area $channel] + $area}]
}

proc macro_height {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
proc macro_width {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

# Move LB south under C0 when the spine beside it would be too narrow.
# With two banks LB0 stays south and LB1 faces C0 from the north, back to
# back with REF0.
set lb_spine [expr {$core_ux - $core_lx - [macro_width [dict get $roles lb]]}]
set lb_banks [expr {[dict exists $roles lb1] ? 2 : 1}]
set lb_south [expr {$lb_banks == 2 || $lb_spine < $spine_width_min}]
if {$lb_banks == 2} {
  set stack {
    {macro lb MX} {channel c0} {macro lb1 R0} {gap} {macro ref0 MX} {channel c1}
    {macro ref1 R0} {gap} {macro ref2 MX} {channel c2}
    {macro ref3 R0} {gap} {macro pend0 MX} {channel c3}
    {macro pend1 R0}
  }
} elseif {$lb_south} {
  puts [format "macros: spine beside LB is %.1f um, under %.1f um, so LB moves south" $lb_spine $spine_width_min]
  set stack {
    {macro lb MX} {channel c0} {macro ref0 MX} {channel c1}
    {macro ref1 R0} {gap} {macro ref2 MX} {channel c2}
    {macro ref3 R0} {gap} {macro pend0 MX} {channel c3}
    {macro pend1 R0}
  }
} else {
  set stack {
    {channel c0} {macro lb R0} {gap} {macro ref0 MX} {channel c1}
    {macro ref1 R0} {gap} {macro ref2 MX} {channel c2}
    {macro ref3 R0} {gap} {macro pend0 MX} {channel c3}
    {macro pend1 R0}
  }
}

set fixed_height 0.0
foreach item $stack {
  switch [lindex $item 0] {
    macro {
      set fixed_height [expr {$fixed_height + [macro_height [dict get $roles [lindex $item 1]]]}]
    }
    gap {
      set fixed_height [expr {$fixed_height + $pair_gap}]
    }
  }
}
set free_height [expr {$core_uy - $core_ly - $fixed_height - $port_band_height - 4 * $channel_height_min}]
if {$free_height < 0} {
  error [format "macros: the core is %.1f um short of the memories and channels" [expr {-$free_height}]]
}
set total_area [tcl::mathop::+ {*}[dict values $channel_area]]
set channel_height {}
foreach {channel area} $channel_area {
  dict set channel_height $channel [expr {$channel_height_min + $free_height * $area / $total_area}]
}
dict set channel_height c0 [expr {[dict get $channel_height c0] + $port_band_height}]

# Stack from the south, flush east, on the site and row grid
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
set y $core_ly
set placed {}
foreach item $stack {
  switch [lindex $item 0] {
    channel {
      set y [expr {$y + [dict get $channel_height [lindex $item 1]]}]
    }
    gap {
      set y [expr {$y + $pair_gap}]
    }
    macro {
      lassign $item - role orientation
      set inst [dict get $roles $role]
      set width [macro_width $inst]
      set height [macro_height $inst]
      set x [snap_down [expr {$core_ux - $width}] $core_lx $site_width]
      if {$role eq "pend1"} {
        set y [expr {$core_uy - $height}]
      }
      set y_placed [snap_up $y $core_ly $row_height]
      if {$y_placed + $height > $core_uy} {
        set y_placed [snap_down [expr {$core_uy - $height}] $core_ly $row_height]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y_placed] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      lappend placed [format "%-6s %-40s %-3s x %8.2f y %8.2f" $role [$inst getName] $orientation $x $y_placed]
      set y [expr {$y_placed + $height}]
    }
  }
}

set listing [open $reports/2_floorplan_macros.txt w]
puts $listing [format "lb_spine_um %.2f" $lb_spine]
puts $listing "lb_south $lb_south"
if {$lb_banks == 2} {
  puts $listing "lb_banks 2"
}
foreach {channel height} $channel_height {
  puts $listing [format "%s_height_um %.2f cell_area_um2 %.0f" $channel $height [dict get $channel_area $channel]]
}
foreach line $placed {
  puts $listing $line
}
close $listing

# Keep rows out of the memories and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
