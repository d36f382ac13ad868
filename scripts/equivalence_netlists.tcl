# Placed netlists for the equivalence proofs

read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# Drop the scan outputs, which the reference lacks
foreach term [$block getBTerms] {
  if {[string match "$::env(EQUIV_SCAN_OUTPUTS)*" [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST)

# Fold each clock gate clone back into the gate that it was split from, its
# registers onto that gate's clock net, for the proof against the RTL
set folded 0
set clones [open $::env(EQUIV_CLONES)]
foreach line [split [read $clones] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line clone_name gate_name
  set clone [$block findInst $clone_name]
  set gate [$block findInst $gate_name]
  if {$clone eq "NULL" || $gate eq "NULL"} {
    puts "equivalence: no clone $clone_name of $gate_name in the layout"
    exit 1
  }
  set net [[$clone findITerm GCLK] getNet]
  set target [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $clone} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $net
  incr folded
}
close $clones
puts "equivalence: $folded clock gate clones folded back"
write_verilog $::env(EQUIV_FOLDED)
