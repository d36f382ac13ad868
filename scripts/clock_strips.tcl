# Clock nets across memory strips

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(STRIPS_DATABASE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the channels and the bands that they serve
source [file join [file dirname [info script]] .. flow channels.tcl]
set channel_limits [channel_bands $block]
puts "clock strips: [llength $channel_limits] channels"
proc band_of {y} {
  global channel_limits
  return [channel_of $channel_limits $y]
}

# Find the clock gate or trunk cell above a net of the tree
proc root_of {net} {
  global macro_pattern
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master] || [string match clock_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return "deep"
}

# Sort each clock net's loads into channels; the trunk runs up the spine by plan
set crossing 0
set nets 0
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set name [[$driver getInst] getName]
  incr nets
  if {[string match clock_trunk_* $name] || [string match clock_delay_* $name]} {
    continue
  }
  set bands {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend bands [band_of $y]
    incr loads
  }
  lassign [[$driver getInst] getLocation] x y
  set bands [lsort -unique -integer $bands]
  if {[llength $bands] > 1} {
    incr crossing
    set root [root_of $net]
    dict incr roots $root
    puts [format "clock strips: %-30s %-16s %3d loads in channels %s, driver in channel %d, below %s" \
      [$net getName] $master $loads [join $bands ,] [band_of $y] $root]
  }
}
puts "clock strips: $crossing of $nets clock nets below the trunk have loads in more than one channel"
dict for {root count} $roots {
  puts "clock strips: $count below $root"
}
