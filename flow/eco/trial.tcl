# ECO trial of the L1 ports at the east end

source flow/common/util.tcl
source flow/top/corners.tcl
source flow/eco/m6_usage.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/base/vlsq.odb
run_hook top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Count the instances that hold logic, slices included
proc logic_instances {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Measure M6 over slices 0 and 1 on the base's global routes, and at the east end
m6_usage base {0 1 7} $reports/m6_base.rpt
set base_instances [logic_instances]
puts "ECO: base has $base_instances logic instances"

# Open the M6 kept for the ECO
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
remove_fillers
global_route -start_incremental
set_dont_use $::env(PNR_DONT_USE)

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

# Find the M6 bands under the M8 straps, which no long wire can use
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
# Wide wires sit on every fourth M6 track, since a 0.16 um wire needs
# 0.072 um to its neighbours and M6 wires must be centred on tracks. The
# other pins alternate between M6, every second track, and M4 between them.
set wide_slices $::env(ECO_WIDE_SLICES)
set m6_pitch [$m6 getPitch]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set wide_width [expr {round($::env(ECO_WIDE_WIDTH) * $dbu)}]
set wide_keep [expr {$wide_width / 2 + round($::env(ECO_WIDE_SPACING) * $dbu)}]
set narrow_keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set pin_depth 0.5
set pin_x [expr {double([$die xMax]) / $dbu - $pin_depth / 2}]
set track [lsearch -sorted -integer -bisect $m6_tracks [expr {[$die yMin] + 2 * $dbu}]]
set previous_wide -1
set narrow_count 0
foreach entry $l1_ports {
  lassign $entry index port
  set wide [expr {$index in $wide_slices}]
  if {$previous_wide >= 0} {
    if {$wide && $previous_wide} {
      incr track 4
    } elseif {$wide || $previous_wide} {
      incr track 3
    } elseif {$narrow_count % 2 == 0} {
      incr track 2
    }
  }
  set keep [expr {$wide ? $wide_keep : $narrow_keep}]
  while {![track_is_open [lindex $m6_tracks $track] $keep]} {
    incr track
  }
  set y [lindex $m6_tracks $track]
  if {$wide} {
    place_pin -pin_name $port -layer M6 -location [list $pin_x [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_depth $::env(ECO_WIDE_WIDTH)]
  } elseif {$narrow_count % 2 == 0} {
    place_pin -pin_name $port -layer M6 -location [list $pin_x [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_depth [expr {double([$m6 getWidth]) / $dbu}]]
    incr narrow_count
  } else {
    set m4_y [lindex $m4_tracks [lsearch -sorted -integer -bisect $m4_tracks [expr {$y + $m6_pitch}]]]
    place_pin -pin_name $port -layer M4 -location [list $pin_x [expr {double($m4_y) / $dbu}]] \
      -pin_size [list $pin_depth [expr {double([$m4 getWidth]) / $dbu}]]
    incr narrow_count
  }
  set previous_wide $wide
  set pin_y($port) [expr {double($y) / $dbu}]
}
puts [format "ECO: L1 pins on the east edge up to y %.3f um" [expr {double([lindex $m6_tracks $track]) / $dbu}]]

# Make the wide rule for the long M6 runs
create_ndr -name eco_l1_wide -width [list M6 $::env(ECO_WIDE_WIDTH)] -spacing [list M6 $::env(ECO_WIDE_SPACING)]

# Give each request wire a strong driver
# The base drives most request ports from a hold buffer next to the old
# pin. It is sized up here rather than taken out, because the ECO may add
# and move cells but not remove them.
set resized {}
set drivers {}
foreach entry $l1_ports {
  lassign $entry index port
  if {![string match l1_req* $port]} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  dict incr drivers [get_property $inst ref_name]
  if {[get_property $inst ref_name] eq "vlsq_slice"} continue
  if {[get_property $inst ref_name] ne $::env(ECO_DRIVER_CELL)} {
    replace_cell [get_full_name $inst] $::env(ECO_DRIVER_CELL)
    lappend resized [get_full_name $inst]
  }
}
puts "ECO: request drivers in the base: $drivers"
puts "ECO: [llength $resized] request drivers sized to $::env(ECO_DRIVER_CELL)"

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
# equal parts, at the height of its pin, so that the wire keeps to one M6
# track. Each insertion splits the port's side of the wire, so they are
# inserted from west to east.
set east_x [expr {double([$die xMax]) / $dbu}]
set repeater [lindex [get_lib_cells */$::env(ECO_REPEATER_CELL)] 0]
set added {}
set wide_nets {}
foreach entry $l1_ports {
  lassign $entry index port
  set net_name [get_full_name [get_nets -of_objects [get_ports $port]]]
  if {$index in $wide_slices} {
    lappend wide_nets $net_name
  }
  set count [lindex $::env(ECO_REPEATERS) $index]
  set far_x [expr {double([[[lindex [[$block findNet $net_name] getITerms] 0] getBBox] xCenter]) / $dbu}]
  set y [expr {max($pin_y($port), 1.5)}]
  set tag [regsub -all {[][]} $port _]
  for {set step 1} {$step <= $count} {incr step} {
    set x [nearest_channel [expr {$far_x + $step * ($east_x - $far_x) / ($count + 1)}]]
    set buffer [insert_buffer -buffer_cell $repeater -net [get_nets -of_objects [get_ports $port]] \
      -location [list $x $y] -buffer_name eco_l1_rep${step}_$tag -net_name eco_l1_${step}_$tag]
    lappend added [get_full_name $buffer]
    if {$index in $wide_slices} {
      foreach direction {input output} {
        lappend wide_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == $direction"]]]
      }
    }
  }
}
set wide_nets [lsort -unique $wide_nets]
puts "ECO: [llength $added] repeaters added"

# Keep the L1 wires on their layers, and give the wide ones their rule
# Left free, the router runs some of them along M2 in the south strip, at
# four times the resistance of M6.
set l1_nets {}
foreach entry $l1_ports {
  lappend l1_nets [get_full_name [get_nets -of_objects [get_ports [lindex $entry 1]]]]
}
foreach name $added {
  lappend l1_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]]
}
set l1_nets [lsort -unique $l1_nets]
set_net_routing -layers $::env(ECO_L1_LAYERS) [get_nets $l1_nets]
foreach name $wide_nets {
  assign_ndr -ndr eco_l1_wide -net $name
}
puts "ECO: [llength $l1_nets] L1 nets on $::env(ECO_L1_LAYERS), [llength $wide_nets] of them on the wide rule"

# Legalize only the new and resized cells
set movable [concat $added $resized]
foreach name $movable {
  set is_movable($name) 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_movable([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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

# Read the constraints at the revised budgets, so that routing sees them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set core [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set_output_delay {*}$core -max [expr {$::env(ECO_OUTPUT_SHARE) * $period}] [get_ports l1_req*]
set_input_delay {*}$core -max [expr {$::env(ECO_WRITEBACK_SHARE) * $period}] [get_ports {wb0_* wb1_*}]
source $::env(RC_SCRIPT)

# Route the touched nets globally, then measure M6 again
global_route -end_incremental -congestion_report_file $reports/congestion_trial.rpt
m6_usage trial {0 1 7} $reports/m6_trial.rpt

# Route in detail, then check antennas
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "ECO: antenna violations $antennas"

# Fill, connect and count what the router's checker still finds
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/route_check.rpt
set report [open $reports/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO: route violations $markers"

# Save before extraction, which drops the router's patches
write_db $out/trial.odb

# Count the added cells against the share that the ECO may add
set trial_instances [logic_instances]
set limit [expr {int($::env(ECO_CELL_SHARE) * $base_instances)}]
set cells [open $reports/cells.rpt w]
puts $cells [format "%-6s %10s %10s %8s %8s %8s" level base trial added resized limit]
puts $cells [format "%-6s %10d %10d %8d %8d %8d" vlsq $base_instances $trial_instances \
  [expr {$trial_instances - $base_instances}] [llength $resized] $limit]
close $cells
puts [format "Figure cells_added %d resized %d limit %d" [expr {$trial_instances - $base_instances}] \
  [llength $resized] $limit]

# Extract the trial for timing in a session of its own
# Faults of the route are let through, so that a trial that does not route
# clean still gives its timing, which is then marked.
if {$markers > 0} {
  puts "ECO: the trial's parasitics rest on a route with $markers violations"
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $out/trial.spef
