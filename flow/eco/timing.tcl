# ECO trial timing at the revised budgets

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
set label $::env(TIMING_LABEL)
read_db $::env(TIMING_DB)
run_hook top

# Read the committed constraints, then raise the L1 output and writeback
# input budgets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set core [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set_output_delay {*}$core -max [expr {$::env(ECO_OUTPUT_SHARE) * $period}] [get_ports l1_req*]
set_input_delay {*}$core -max [expr {$::env(ECO_WRITEBACK_SHARE) * $period}] [get_ports {wb0_* wb1_*}]

# Read the extracted wires at both corners
source $::env(RC_SCRIPT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# Worst slack of the paths through the given ports, in ps
proc port_slack {ports delay corner direction} {
  set paths [find_timing_paths $direction $ports -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay path $direction [get_full_name [lindex $ports 0]]"
  }
  get_property [lindex $paths 0] slack
}

# Report each slice's L1 ports: requests at both corners, credits at the slow one
set file [open $reports/slices_$label.rpt w]
set header [format "%-6s %-9s %12s %12s %15s" $label slice req_setup_ps req_hold_ps credit_setup_ps]
puts $file $header
puts "Timing: $header"
for {set index 0} {$index < 8} {incr index} {
  set requests [get_ports "l1_req${index}_*"]
  set credit [get_ports l1_credit$index]
  set line [format "%-6s %-9s %12.1f %12.1f %15.1f" $label u_slice$index \
    [port_slack $requests max slow -to] [port_slack $requests min fast -to] [port_slack $credit max slow -from]]
  puts $file $line
  puts "Timing: $line"
}
close $file

# Report the worst paths of slice 0 and of the writeback ports
report_checks -corner slow -path_delay max -to [get_ports l1_req0_*] -fields {slew capacitance fanout} -digits 1 \
  > $reports/l1_req0_$label.rpt
report_checks -corner slow -path_delay max -from [get_ports {wb0_* wb1_*}] -fields {slew capacitance fanout} \
  -digits 1 > $reports/writeback_$label.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$label.rpt

# Report the whole design
report_design_area
foreach corner {slow fast} {
  puts [format "Figure %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts [format "Figure %s writeback_setup_ps %.1f" $label [port_slack [get_ports {wb0_* wb1_*}] max slow -from]]
