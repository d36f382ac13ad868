# Channels between the memory strips

# Find the channels, the gaps between memories over twice a pair's gap,
# south to north, and the limits of the band that each one serves. A cell
# in a channel belongs to it, and one beside a strip, in the spine, to the
# nearer channel, so bands meet halfway across the strips between channels.
# The port band beside the lowest memory joins C0, which its clock reaches
# without crossing a strip.
proc channel_bands {block} {
  global macro_pattern pair_gap dbu
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[string match $macro_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set gaps {}
  set south [$core yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    if {$bottom - $south > 2 * $pair_gap * $dbu} {
      lappend gaps [list $south $bottom]
    }
    set south [expr {max($south, $top)}]
  }
  if {[$core yMax] - $south > 2 * $pair_gap * $dbu} {
    lappend gaps [list $south [$core yMax]]
  }
  set limits {}
  for {set index 0} {$index < [llength $gaps]} {incr index} {
    set low [expr {$index == 0 ? [$core yMin] : ([lindex $gaps $index-1 1] + [lindex $gaps $index 0]) / 2}]
    set high [expr {$index == [llength $gaps] - 1 ? [$core yMax] : ([lindex $gaps $index 1] + [lindex $gaps $index+1 0]) / 2}]
    lappend limits [list $low $high]
  }
  return $limits
}

# Index of the band that holds a height
proc channel_of {limits y} {
  for {set index 0} {$index < [llength $limits] - 1} {incr index} {
    if {$y < [lindex $limits $index 1]} {
      return $index
    }
  }
  return [expr {[llength $limits] - 1}]
}
