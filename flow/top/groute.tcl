# Top global routing and repair

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/cts.odb
run_hook top
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
source flow/top/wires.tcl
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Route globally on M2 to M7, with M1 for pin access only
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) $::env(TOP_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Count the M6 wires that cross slices 0 and 1, against the tracks there
# The count is taken at each slice's centre line over the slice's north
# half, where the long-leg buses run; the south half is kept for the ECO.
# Each M6 track costs its pitch, and the via stacks under the M8 straps
# take their share of the tracks.
proc m6_crossings {index} {
  global block dbu
  set m6 [[ord::get_db_tech] findLayer M6]
  set box [[$block findInst u_slice$index] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set low [expr {([$box yMin] + [$box yMax]) / 2}]
  set high [$box yMax]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} continue
      set rect [$guide getBox]
      if {[$rect xMin] <= $x && [$rect xMax] > $x && [$rect yMax] > $low && [$rect yMin] < $high} {
        incr count
        break
      }
    }
  }
  set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
  set tracks [expr {int(($high - $low) / $pitch * $::env(TOP_M6_FREE_SHARE))}]
  list $count $tracks
}

set usage [open $reports/m6_slices.rpt w]
puts $usage [format "%-9s %9s %9s %7s" slice wires tracks use_pct]
foreach index {0 1} {
  lassign [m6_crossings $index] wires tracks
  set line [format "%-9s %9d %9d %7.1f" u_slice$index $wires $tracks [expr {100.0 * $wires / $tracks}]]
  puts $usage $line
  puts "Global route: M6 over $line"
}
close $usage

# Repair on the global routes, at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_buffer_removal
# Pad only the ends that miss the margin, with the options that the top's
# hook gives. A repair that also pads ends that meet the margin wherever
# setup slack allows put hold chains on the L1 request outputs, which the
# ECO's longer wires cannot spare.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}$::hold_repair_options
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_design_area
foreach corner {slow fast} {
  puts [format "Figure %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $out/groute.odb
puts "Global route: wrote $out/groute.odb"
