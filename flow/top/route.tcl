# Top detailed routing and fill

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_liberty $::env(SLICE_VIEWS)/vlsq_slice_slow.lib
read_db $out/groute.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_dont_use $::env(PNR_DONT_USE)

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas, and repair them if the rules find any
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "Antenna violations: $antennas"

# Fill every gap in the rows
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Count what the router's checker still finds
detailed_route -check_only -output_drc $reports/route_check.rpt
set report [open $reports/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Route violations: $markers"

write_db $out/routed.odb
puts "Route: wrote $out/routed.odb"
