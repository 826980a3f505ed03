# ECO cell count against the base

# Note where every instance of the base stands
proc note_base_cells {} {
  global base_place
  foreach inst [[ord::get_db_block] getInsts] {
    set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# Count the cells that the ECO added, moved, resized or removed, each once
# for every kind of change, against its share of the base's instances.
# Fill and taps hold no logic and are left out.
proc count_eco_cells {level report} {
  global base_place
  set counts [dict create added 0 moved 0 resized 0 removed 0 base 0]
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set name [$inst getName]
    if {![info exists base_place($name)]} {
      dict incr counts added
      continue
    }
    dict set seen $name 1
    lassign $base_place($name) x y orient base_master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts moved
    }
    if {$master ne $base_master} {
      dict incr counts resized
    }
  }
  foreach name [array names base_place] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [lindex $base_place($name) 3]]} continue
    dict incr counts base
    if {![dict exists $seen $name]} {
      dict incr counts removed
    }
  }
  dict with counts {
    set changed [expr {$added + $moved + $resized + $removed}]
    set limit [expr {int($::env(ECO_CELL_SHARE) * $base)}]
    set file [open $report w]
    puts $file [format "%-10s %8s %7s %7s %8s %8s %8s %7s" level base added moved resized removed changed limit]
    puts $file [format "%-10s %8d %7d %7d %8d %8d %8d %7d" $level $base $added $moved $resized $removed $changed $limit]
    close $file
    puts "Figure eco_cells base $base added $added moved $moved resized $resized removed $removed\
 changed $changed limit $limit"
  }
  return $counts
}
