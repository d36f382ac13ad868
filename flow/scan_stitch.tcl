# Scan chains

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A chain may end on a register with a reset that is not a synchronizer's
# first stage
proc chain_end_allowed {inst} {
  global synchronizer_first_stage
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  # Follow the reset pin back through buffers and inverters; a tie cell
  # means a constant, so no reset. Placement buffers the tie net of the
  # SRAM capture registers in chains of 20 and more, so the walk goes far,
  # and a walk that finds no end allows no chain end.
  set net [$reset getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match *tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Order registers along the chain by rows, alternating direction
proc snake {insts pitch} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($pitch * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Sort the scan flip-flops by clock
set scan_masters [dict values $scan_twins]
set by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni [dict keys $chain_clocks]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend by_clock $port $inst
}

# Cut each clock's registers into its chains by location. No chain mixes
# clocks, so none needs a lockup latch.
set chains {}
dict for {port chain_list} $chain_clocks {
  set ordered [snake [dict get $by_clock $port] $chain_band_pitch]
  set per_chain [expr {int(ceil([llength $ordered] / double([llength $chain_list])))}]
  foreach chain $chain_list {
    set members [lrange $ordered 0 [expr {$per_chain - 1}]]
    set ordered [lrange $ordered $per_chain end]
    # End the chain on a register that the reset clears, and never on a
    # synchronizer's first stage. A register without a reset, such as an
    # SRAM capture register, would leave scan_out unknown after reset.
    for {set turn 0} {$turn < [llength $members]} {incr turn} {
      if {[chain_end_allowed [lindex $members end]]} {
        break
      }
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    dict set chains $chain $members
  }
}

# Free the scan outputs from their tie cells
set ties {}
foreach chain [dict keys $chains] {
  set bterm [$block findBTerm "${scan_output_port}\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      lappend ties [$iterm getInst]
    }
  }
}
foreach tie [lsort -unique $ties] {
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch every chain from its scan input to its scan output
set listing [open $reports/3_place_scan_chains.txt w]
set order [open $reports/3_place_scan_order.txt w]
dict for {chain members} $chains {
  set input [$block findBTerm "${scan_input_port}\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${scan_input_port}\[$chain\]"]
    $input connect $previous
  }
  set position 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    puts $order [format "%d %4d %-60s %9.2f %9.2f" $chain $position [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }
  [$block findBTerm "${scan_output_port}\[$chain\]"] connect $previous
  puts $listing "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "scan: chain $chain holds [llength $members] flip-flops"
}
close $listing
close $order
