# Slice global routing and repair

source flow/common/util.tcl
source flow/common/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
read_db $out/cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $::env(SLICE_CLOCK_WIRE_LAYER)
set_dont_use $::env(PNR_DONT_USE)
set_max_transition $::env(SLICE_OUTPUT_SLEW) [all_outputs]

# Route globally on M2 to M5
set_routing_layers -signal $::env(SLICE_ROUTING_LAYERS) -clock $::env(SLICE_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(SLICE_ROUTING_LAYERS) $::env(SLICE_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $out/groute.odb
