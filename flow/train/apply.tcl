# Functional ECO: apply the decisions to a routed top

# Legalize the new cells alone, with every other cell locked, and report
# any that legalization moved from the site the decisions gave it
proc legalize_new_cells {} {
  set block [ord::get_db_block]
  foreach name $::train_cells {
    set inst [$block findInst $name]
    set decided($name) [$inst getLocation]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists decided([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach name $::train_cells {
    if {[[$block findInst $name] getLocation] ne $decided($name)} {
      puts "Train ECO: legalization moved $name from $decided($name) to [[$block findInst $name] getLocation]"
      incr moved
    }
  }
  puts "Figure train_cells_moved_by_legalization $moved"
}
