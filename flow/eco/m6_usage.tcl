# M6 use over the slices

# Count the M6 global-route guides in each gcell over the given slices,
# against the M6 tracks of that gcell row that are neither blocked nor
# under an M8 strap, whose via stacks into the slices close 27 tracks each.
# A net with a wide rule counts the tracks that its width and spacing take.
# Each half of a slice is reported apart, because the north half carries
# the long-leg buses and the south half the L1 wires.
proc m6_usage {label indices report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m8 [$tech findLayer M8]
  set pitch [$m6 getPitch]
  set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set tracks [[$block findTrackGrid $m6] getGridY]

  # Find the closed M6 bands: blockages and the M8 straps
  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend closed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        lappend closed [list [$box xMin] [$box xMax] [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
      }
    }
  }

  # Set out the tiles of each slice half
  set regions {}
  foreach index $indices {
    set box [[$block findInst u_slice$index] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [lsearch -sorted -integer -bisect $columns [$box xMin]]
    if {[lindex $columns $first] < [$box xMin]} { incr first }
    set last [expr {[lsearch -sorted -integer -bisect $columns [$box xMax]] - 1}]
    foreach {half low high} [list south [$box yMin] $middle north $middle [$box yMax]] {
      set row_first [lsearch -sorted -integer -bisect $rows $low]
      if {[lindex $rows $row_first] < $low} { incr row_first }
      set row_last [expr {[lsearch -sorted -integer -bisect $rows $high] - 1}]
      lappend regions [list $index $half $first $last $row_first $row_last [$box xMin] [$box xMax]]
    }
  }

  # Count the open tracks of each gcell row over each slice
  foreach region $regions {
    lassign $region index half first last row_first row_last x_low x_high
    for {set row $row_first} {$row < $row_last} {incr row} {
      set y_low [lindex $rows $row]
      set y_high [lindex $rows [expr {$row + 1}]]
      set open 0
      foreach y $tracks {
        if {$y < $y_low || $y >= $y_high} continue
        set free 1
        foreach band $closed {
          lassign $band bx_low bx_high by_low by_high
          if {$bx_high > $x_low && $bx_low < $x_high && $y >= $by_low && $y <= $by_high} {
            set free 0
            break
          }
        }
        incr open $free
      }
      set capacity($index,$row) $open
    }
  }

  # Add each M6 guide to the tiles that it covers
  array set usage {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set weight 1
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $m6]
      if {$layer_rule ne "NULL"} {
        set weight [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / $pitch - 1e-6))}]
      }
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} continue
      set box [$guide getBox]
      foreach region $regions {
        lassign $region index half first last row_first row_last
        if {[$box xMax] <= [lindex $columns $first] || [$box xMin] >= [lindex $columns [expr {$last + 1}]]} continue
        if {[$box yMax] <= [lindex $rows $row_first] || [$box yMin] >= [lindex $rows $row_last]} continue
        for {set row $row_first} {$row < $row_last} {incr row} {
          if {[$box yMax] <= [lindex $rows $row] || [$box yMin] >= [lindex $rows [expr {$row + 1}]]} continue
          for {set column $first} {$column < $last} {incr column} {
            if {[$box xMax] <= [lindex $columns $column] || [$box xMin] >= [lindex $columns [expr {$column + 1}]]} continue
            incr usage($index,$row,$column) $weight
          }
        }
      }
    }
  }

  # Report each half: open tracks, the wires at the mean and the busiest
  # column of gcells, and their use of the open tracks
  set out [open $report w]
  set header [format "%-6s %-9s %-6s %7s %10s %9s %8s %8s" $label slice half tracks mean_wires max_wires mean_pct max_pct]
  puts $out $header
  puts "M6 use: $header"
  foreach region $regions {
    lassign $region index half first last row_first row_last
    set tracks_open 0
    for {set row $row_first} {$row < $row_last} {incr row} {
      incr tracks_open $capacity($index,$row)
    }
    set total 0
    set busiest 0
    for {set column $first} {$column < $last} {incr column} {
      set wires 0
      for {set row $row_first} {$row < $row_last} {incr row} {
        if {[info exists usage($index,$row,$column)]} {
          incr wires $usage($index,$row,$column)
        }
      }
      incr total $wires
      set busiest [expr {max($busiest, $wires)}]
    }
    set mean [expr {double($total) / ($last - $first)}]
    if {$tracks_open > 0} {
      set line [format "%-6s %-9s %-6s %7d %10.1f %9d %8.1f %8.1f" $label u_slice$index $half $tracks_open \
        $mean $busiest [expr {100.0 * $mean / $tracks_open}] [expr {100.0 * $busiest / $tracks_open}]]
    } else {
      set line [format "%-6s %-9s %-6s %7d %10.1f %9d %8s %8s" $label u_slice$index $half 0 $mean $busiest blocked blocked]
    }
    puts $out $line
    puts "M6 use: $line"
  }
  close $out
}
