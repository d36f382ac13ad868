# Cells added by script

# Put a new cell at the nearest point of the core to a place in database
# units, for the legalizer to finish
proc new_cell {name master x y} {
  global block
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $master]
  set x [expr {max([$core xMin], min(int($x), [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(int($y), [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Centre of a pin of an instance or of the row
proc pin_centre {term} {
  set box [pin_box $term]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
