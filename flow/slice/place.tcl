# Slice placement

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/scan.odb
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(SLICE_ROUTING_LAYERS) -clock $::env(SLICE_ROUTING_LAYERS)

# Place globally, driven by timing
global_placement -timing_driven -density $::env(SLICE_PLACE_DENSITY) -random_seed $::env(SLICE_PLACE_SEED)
write_db $out/global.odb

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_tns
report_design_area > $reports/placed_area.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Save the database, the DEF for sign-off and the netlist
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
