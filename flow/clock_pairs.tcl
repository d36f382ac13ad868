# Memory clock pairs

set from_database 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(CLOCK_PAIRS_DATABASE)
set block [ord::get_db_block]

# Move one BIST clock pin to another clock net, which the check must refuse
if {[info exists ::env(CLOCK_PAIRS_SPLIT)]} {
  lassign [bist_clock_pins] bist clock
  set other NULL
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ne [$clock getNet] && [llength [$net getITerms]] > 1} {
      set other $net
      break
    }
  }
  puts "clock pairs: moving [[$bist getInst] getName]/[[$bist getMTerm] getName] to [$other getName]"
  $bist disconnect
  $bist connect $other
  if {![catch {check_clock_pairs} message]} {
    puts "clock pairs: FAIL the check passed a split pair"
    exit 1
  }
  puts "clock pairs: pass, the split pair was refused ($message)"
  exit 0
}

check_clock_pairs
