# Top clock trees and timing repair at both corners

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/placed.odb
run_hook top
read_flow_sdc
source $::env(RC_SCRIPT)
source flow/top/wires.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set block [ord::get_db_block]

# Build the clk and reg_clk trees
# The slices' views give their own tree as max_clock_tree_path, so the
# builder balances the slices' registers, not their clock pins, against
# the top's, and each slice pin gets clk earlier by that delay.
clock_tree_synthesis -buf_list $::env(TOP_CLOCK_BUFFERS) -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) \
  -max_skew $::env(TOP_CLOCK_MAX_SKEW)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival at the top's registers
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the slices' registers against the top's
source flow/top/slice_clock.tcl
measure_top_clock

# Delay a slice's clock pin by buffers at the pin while that brings its
# registers closer to the top's. The builder balances each slice by the
# view's max_clock_tree_path, which lies above the slice's mean latency.
set clock_buffer [lindex [get_lib_cells */$::env(TOP_CLOCK_BUFFER)] 0]
set block [ord::get_db_block]
for {set index 0} {$index < 8} {incr index} {
  set offset [lindex [slice_offset $index slow] 1]
  for {set added 0} {$added < 4 && $offset < 0} {incr added} {
    set pin [[$block findInst u_slice$index] findITerm clk]
    set dbu [$block getDbUnitsPerMicron]
    set box [$pin getBBox]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins u_slice$index/clk] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + 1.0}]] \
      -buffer_name clkbuf_slice${index}_ -net_name clknet_slice${index}_]
    estimate_parasitics -placement
    set later [lindex [slice_offset $index slow] 1]
    if {abs($later) >= abs($offset)} {
      set name [get_full_name $buffer]
      if {[$block findInst $name] eq "NULL"} {
        fail "no buffer $name to take out"
      }
      remove_buffers $name
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    set offset $later
  }
  puts [format "Clock tree: u_slice%d gets %d buffers at its clock pin" $index $added]
}

report_slice_clocks $reports/cts_slices.rpt "Clock tree"
report_worst_slack -max
report_worst_slack -min

# Repair at both corners, then legalize
repair_design
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN)
# Pad only the ends that miss the margin, with the options that the top's
# hook gives. A repair that also pads ends that meet the margin wherever
# setup slack allows put hold chains on the L1 request outputs, which the
# ECO's longer wires cannot spare.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}$::hold_repair_options

# Win back setup where a hold buffer landed on a shared stretch, keeping
# the hold buffers in
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
foreach corner {slow fast} {
  puts [format "Figure %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $out/cts.odb
puts "Clock tree: wrote $out/cts.odb"
