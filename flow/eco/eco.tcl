# Top ECO: L1 groups to the east end of the long leg

source flow/common/util.tcl
source flow/eco/cells.tcl
source flow/top/corners.tcl
source flow/eco/m6_usage.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(ECO_BASE_DB)
run_hook top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set_dont_use $::env(PNR_DONT_USE)

# Note where every instance of the base stands
note_base_cells
puts "ECO: base has [array size base_place] instances"

# Measure M6 over slices 0, 1 and 7 on the base's routes
m6_usage base {0 1 7} $reports/m6_base.rpt

# Open the M6 band that the base kept along the south edge
set die [$block getDieArea]
set m6 [$tech findLayer M6]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box yMin] == [$die yMin]} {
    puts [format "ECO: M6 opened from (%.3f, %.3f) to (%.3f, %.3f)" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    odb::dbObstruction_destroy $obstruction
  }
}

# Start the edits
# Fillers make room where a new cell lands.
remove_fillers
global_route -start_incremental

# Collect the L1 ports of each slice in bus order
set l1_ports {}
for {set index 0} {$index < 8} {incr index} {
  set ports [list l1_req${index}_valid]
  for {set bit 0} {$bit < 57} {incr bit} {
    lappend ports "l1_req${index}_data\[$bit\]"
  }
  for {set bit 0} {$bit < 15} {incr bit} {
    lappend ports "l1_req${index}_id\[$bit\]"
  }
  lappend ports l1_credit$index
  foreach port $ports {
    lappend l1_ports [list $index $port]
  }
}
puts "ECO: [llength $l1_ports] L1 ports"

# Find the M6 bands under the M8 straps at the east end, which no pin can use
set m8 [$tech findLayer M8]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box xMax] > [$die xMax] - 20 * $dbu} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
proc track_is_open {y keep} {
  foreach strap $::straps {
    if {$y + $keep > [lindex $strap 0] && $y - $keep < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# Place the L1 pins on the east edge, slice 0 lowest
# Pins alternate between M6, on every second track, and M4 between them,
# so that each wire keeps to the track of its pin along the long leg.
set m6_pitch [$m6 getPitch]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set pin_depth 0.5
set pin_x [expr {double([$die xMax]) / $dbu - $pin_depth / 2}]
set track [lsearch -sorted -integer -bisect $m6_tracks [expr {[$die yMin] + 2 * $dbu}]]
set count 0
foreach entry $l1_ports {
  lassign $entry index port
  if {$count > 0 && $count % 2 == 0} {
    incr track 2
  }
  while {![track_is_open [lindex $m6_tracks $track] $keep]} {
    incr track
  }
  set y [lindex $m6_tracks $track]
  if {$count % 2 == 0} {
    place_pin -pin_name $port -layer M6 -location [list $pin_x [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_depth [expr {double([$m6 getWidth]) / $dbu}]]
  } else {
    set m4_y [lindex $m4_tracks [lsearch -sorted -integer -bisect $m4_tracks [expr {$y + $m6_pitch}]]]
    place_pin -pin_name $port -layer M4 -location [list $pin_x [expr {double($m4_y) / $dbu}]] \
      -pin_size [list $pin_depth [expr {double([$m4 getWidth]) / $dbu}]]
  }
  set pin_y($port) [expr {double($y) / $dbu}]
  incr count
}
puts [format "ECO: L1 pins on the east edge up to y %.3f um" [expr {double([lindex $m6_tracks $track]) / $dbu}]]

# Size up the request ports' drivers of the far slices, in place
# Each driver takes the largest of the given cells that fits in the free
# sites to its right, so that it keeps its origin and no cell moves. A
# driver with no room keeps its size.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set core_box [$block getCoreArea]
proc fits {inst master} {
  set box [$inst getBBox]
  set x_max [expr {[$box xMin] + [$master getWidth]}]
  if {$x_max > [$::core_box xMax]} {
    return 0
  }
  foreach cell [dict get $::row_cells [$box yMin]] {
    lassign $cell low high name
    if {$name ne [$inst getName] && $low < $x_max && $high > [$box xMin]} {
      return 0
    }
  }
  return 1
}
set resized {}
set sizes [dict create]
foreach entry $l1_ports {
  lassign $entry index port
  if {![string match l1_req* $port] || $index ni $::env(ECO_DRIVER_SLICES)} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"] 0]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[[$inst getMaster] isBlock]} continue
  foreach name $::env(ECO_DRIVER_CELLS) {
    if {$name eq [[$inst getMaster] getName]} break
    set master [[ord::get_db] findMaster $name]
    if {[fits $inst $master]} {
      replace_cell [$inst getName] $name
      lappend resized [$inst getName]
      dict incr sizes $name
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      break
    }
  }
}
puts "ECO: [llength $resized] request drivers sized in place: $sizes"

# Give every other request driver of those slices a strong buffer beside it
set driver_buffers {}
set strong [lindex [get_lib_cells */[lindex $::env(ECO_DRIVER_CELLS) 0]] 0]
foreach entry $l1_ports {
  lassign $entry index port
  if {![string match l1_req* $port] || $index ni $::env(ECO_DRIVER_SLICES)} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"] 0]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[[$inst getMaster] isBlock] || [$inst getName] in $resized} continue
  set box [$inst getBBox]
  set tag [regsub -all {[][]} $port _]
  set buffer [insert_buffer -buffer_cell $strong -net [get_nets -of_objects [get_ports $port]] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name eco_l1_drive_$tag -net_name eco_l1_0_$tag]
  lappend driver_buffers [get_full_name $buffer]
}
puts "ECO: [llength $driver_buffers] request drivers given a [lindex $::env(ECO_DRIVER_CELLS) 0] beside them"

# Find the channel nearest to a point along the long leg
set channels {}
for {set index 0} {$index < 7} {incr index} {
  set west [[$block findInst u_slice$index] getBBox]
  set east [[$block findInst u_slice[expr {$index + 1}]] getBBox]
  lappend channels [expr {double([$west xMax] + [$east xMin]) / 2 / $dbu}]
}
proc nearest_channel {x} {
  set best [lindex $::channels 0]
  foreach channel $::channels {
    if {abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  return $best
}

# Insert the repeaters of each slice's wires
# They go into the channels nearest the points that cut each wire into
# equal parts, at the height of its pin, so that the wire keeps to one
# track. Each insertion splits the port's side of the wire, so they are
# inserted from west to east.
set east_x [expr {double([$die xMax]) / $dbu}]
set repeater [lindex [get_lib_cells */$::env(ECO_REPEATER_CELL)] 0]
set added {}
foreach entry $l1_ports {
  lassign $entry index port
  set net_name [get_full_name [get_nets -of_objects [get_ports $port]]]
  set repeats [lindex $::env(ECO_REPEATERS) $index]
  set far_x [expr {double([[[lindex [[$block findNet $net_name] getITerms] 0] getBBox] xCenter]) / $dbu}]
  set y [expr {max($pin_y($port), 1.5)}]
  set tag [regsub -all {[][]} $port _]
  for {set step 1} {$step <= $repeats} {incr step} {
    set x [nearest_channel [expr {$far_x + $step * ($east_x - $far_x) / ($repeats + 1)}]]
    set buffer [insert_buffer -buffer_cell $repeater -net [get_nets -of_objects [get_ports $port]] \
      -location [list $x $y] -buffer_name eco_l1_rep${step}_$tag -net_name eco_l1_${step}_$tag]
    lappend added [get_full_name $buffer]
  }
}
puts "ECO: [llength $added] repeaters added"

# Keep the L1 wires on M4 to M7
# Left free, the router runs some of them along M2 in the south strip, at
# four times the resistance of M6.
set l1_nets {}
foreach entry $l1_ports {
  lappend l1_nets [get_full_name [get_nets -of_objects [get_ports [lindex $entry 1]]]]
}
foreach name [concat $driver_buffers $added] {
  lappend l1_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]]
}
set l1_nets [lsort -unique $l1_nets]
set_net_routing -layers $::env(ECO_L1_LAYERS) [get_nets $l1_nets]
puts "ECO: [llength $l1_nets] L1 nets on $::env(ECO_L1_LAYERS)"

# Legalize the new and resized cells alone, with every other cell locked
proc legalize_only {names} {
  foreach name $names {
    set movable($name) 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_only [concat $added $driver_buffers $resized]

# Take back the size of a driver that legalization moved, and give it a
# strong buffer beside it instead, so that no cell of the base moves
set reverted {}
foreach name $resized {
  set inst [$block findInst $name]
  lassign $base_place($name) x y orient base_master
  if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} continue
  replace_cell $name $base_master
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend reverted $name
}
foreach name $reverted {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set box [[$block findInst $name] getBBox]
  set buffer [insert_buffer -buffer_cell $strong -net [get_nets -of_objects $output] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name eco_l1_drive_[regsub -all {[][/]} $name _] -net_name eco_l1_0_[regsub -all {[][/]} $name _]]
  lappend driver_buffers [get_full_name $buffer]
  set_net_routing -layers $::env(ECO_L1_LAYERS) \
    [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set resized [lmap name $resized {expr {$name in $reverted ? [continue] : $name}}]
if {[llength $reverted]} {
  puts "ECO: [llength $reverted] sized drivers moved in legalization, taken back and given a buffer"
  legalize_only [concat $added $driver_buffers]
}
check_placement -verbose
set movable [concat $added $driver_buffers $resized $reverted]

# Reroute every net whose pins moved
set touched {}
foreach entry $l1_ports {
  lappend touched [get_full_name [get_nets -of_objects [get_ports [lindex $entry 1]]]]
}
foreach name $movable {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend touched [get_full_name $net]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to reroute"

# Read the revised constraints, so that routing sees them
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Hold the clock wiring
# The router takes special nets as fixed shapes, so the clock nets are
# made special while it runs and plain again after. It would otherwise move
# clock wires that lie beside the rerouted nets.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    $net setSpecial
    lappend clock_nets $net
  }
}
puts "ECO: [llength $clock_nets] clock nets held"

# Route the touched nets globally, then measure M6 again
proc guide_key {net} {
  set key {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend key [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $key
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set guides_before([$net getName]) [guide_key $net]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Take off the wires of every net that global routing moved to make room
# The router would go on from the old wires along the new guides, and
# fails on that where the L1 wires crowd M6.
set ripped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![info exists guides_before([$net getName])]} continue
  if {[guide_key $net] ne $guides_before([$net getName])} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "ECO: $ripped more nets rerouted whole, whose guides global routing moved"
m6_usage eco {0 1 7} $reports/m6_eco.rpt

# Route in detail, again while the router leaves violations, then check
# antennas
proc route_markers {path} {
  set report [open $path]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $markers
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set markers [route_markers $reports/route_drc.rpt]
  if {$markers == 0} break
  puts "ECO: $markers route violations left, routing again ($round)"
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "ECO: antenna violations $antennas"
foreach net $clock_nets {
  $net clearSpecial
}

# Fill, connect and count what the router's checker still finds
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/route_check.rpt
set markers [route_markers $reports/route_check.rpt]
puts "ECO: route violations $markers"

# Count the cells that the ECO added, moved, resized or removed
count_eco_cells vlsq $reports/eco_cells.rpt

write_db $out/routed.odb
puts "ECO: wrote $out/routed.odb"
if {$markers > 0} {
  fail "the ECO's route has $markers violations"
}
