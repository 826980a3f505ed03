# Dump of a routed top for the functional ECO

source flow/common/util.tcl
run_hook setup

set out $::env(DUMP_DIR)
file mkdir $out
read_db $::env(TRAIN_BASE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write the units, the die and the core
set file [open $out/block.tsv w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file "dbu\t$dbu"
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $file "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
close $file

# Write the rows
set file [open $out/rows.tsv w]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $file [join [list [$row getName] [$site getName] $x $y [$row getOrient] [$site getWidth] [$site getHeight] \
    [$row getSiteCount] [$row getSpacing]] \t]
}
close $file

# Write every instance but the fillers, which the ECO may take away
set file [open $out/insts.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$inst getOrient] [$inst getPlacementStatus]] \t]
}
close $file

# Write the placement blockages and the ports' shapes
set file [open $out/blockages.tsv w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]] \t]
}
close $file
set file [open $out/ports.tsv w]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $file [join [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $file

# Write the size of every master the libraries hold
set file [open $out/masters.tsv w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $file [join [list [$master getName] [$master getWidth] [$master getHeight]] \t]
  }
}
close $file

# Write the signal type of every net, to tell the clock nets
set file [open $out/nets.tsv w]
foreach net [$block getNets] {
  puts $file [join [list [$net getName] [$net getSigType] [$net isSpecial]] \t]
}
close $file
puts "Dump: [llength [$block getInsts]] instances of [$block getName] in $out"
