# Request paths of each slice at the ECO revision's budgets

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
set label $::env(TIMING_LABEL)
read_db $::env(TIMING_DB)
run_hook top

# Read the extracted wires at both corners
# They go in ahead of the constraints, because the budgets count from the
# register nearest the mean clock arrival, which the constraints pick as
# they are read.
source $::env(RC_SCRIPT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# Read the ECO revision's constraints, whose budgets both databases are
# timed against
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Worst slack of the paths through the given ports, in ps
proc port_slack {ports delay corner direction} {
  set paths [find_timing_paths $direction $ports -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay path $direction [get_full_name [lindex $ports 0]]"
  }
  get_property [lindex $paths 0] slack
}

# Report each slice's L1 ports: the worst and best request at the slow
# corner, whose difference is the spread across the slice's 73 requests,
# hold at the fast corner, and the credit at the slow one
set file [open $reports/slices_$label.rpt w]
set header [format "%-6s %-9s %12s %12s %12s %12s %15s" $label slice req_setup_ps req_best_ps spread_ps \
  req_hold_ps credit_setup_ps]
puts $file $header
puts "Timing: $header"
for {set index 0} {$index < 8} {incr index} {
  set requests [get_ports "l1_req${index}_*"]
  set slacks {}
  foreach port $requests {
    lappend slacks [port_slack $port max slow -to]
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set best [tcl::mathfunc::max {*}$slacks]
  set line [format "%-6s %-9s %12.1f %12.1f %12.1f %12.1f %15.1f" $label u_slice$index $worst $best \
    [expr {$best - $worst}] [port_slack $requests min fast -to] [port_slack [get_ports l1_credit$index] max slow -from]]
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

# Count the pins over a slew, capacitance or fanout limit
set file [open $reports/electrical_$label.rpt]
set violators [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts "Figure $label electrical_violators $violators"

# Report the whole design
report_design_area
foreach corner {slow fast} {
  puts [format "Figure %s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts [format "Figure %s writeback_setup_ps %.1f" $label [port_slack [get_ports {wb0_* wb1_*}] max slow -from]]
if {$violators > 0} {
  fail "$violators pins over an electrical limit, in $reports/electrical_$label.rpt"
}
