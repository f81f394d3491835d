# Prints the outline, rows, macro places and pin shapes of a database, one line each, for comparing
# two builds: OUTLINE_DB names the database.
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "row [$row getName] [[$row getSite] getName] [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "macro [$inst getName] [$inst getOrient] [$inst getLocation]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
