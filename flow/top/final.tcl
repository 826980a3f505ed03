# Top final views and timing on extracted parasitics

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
read_db $out/routed.odb

# Save the layout before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def

# Leave fillers and taps out of the netlist, since they hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

source $::env(RC_SCRIPT)
source flow/top/wires.tcl

# Extract, then time each corner on the one set of rules that the kit has
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# Read the constraints once the extracted wires are in, because the port
# budgets count from the register nearest the mean clock arrival, which
# the constraints pick as they are read
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Report the slices' registers against the top's
source flow/top/slice_clock.tcl
measure_top_clock
report_slice_clocks $reports/final_slices.rpt "Final"

# Report
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner {slow fast} {
  puts [format "Figure %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_design_area
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
