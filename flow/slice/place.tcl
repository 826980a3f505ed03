# Slice placement repair and legalization

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/stitched.odb
read_flow_sdc
source $::env(RC_SCRIPT)
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Limit the slew of the outputs, which the constraints leave open, so that
# repair gives every output a real driver into the top's wire
set_max_transition $::env(SLICE_OUTPUT_SLEW) [all_outputs]

# Buffer every port
buffer_ports -inputs -outputs

# Drive each L1 request pin through a strong buffer right at the pin on the
# south edge. The top's ECO times these pins at 50% of the period over a
# long wire, so the buffer is kept out of later repairs.
set core [$block getCoreArea]
set strong [[ord::get_db] findMaster $::env(SLICE_L1_BUFFER)]
set l1_buffers {}
foreach port [get_ports {l1_req_valid l1_req_data* l1_req_id*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable] || [$driver findITerm A] eq "NULL"} {
    fail "[get_full_name $port] has no port buffer"
  }
  $driver swapMaster $strong
  set x [expr {[[$bterm getBBox] xCenter] - [$strong getWidth] / 2}]
  $driver setLocation $x [$core yMin]
  $driver setPlacementStatus PLACED
  lappend l1_buffers [$driver getName]
}
puts "L1 buffers: [llength $l1_buffers] of $::env(SLICE_L1_BUFFER)"
detailed_placement
set_dont_touch [get_cells $l1_buffers]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the fanout of the scan enable tree
proc enable_tree {net depth} {
  set loads 0
  set buffers 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[[$iterm getMTerm] getName] eq "A" && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lassign [enable_tree [$out getNet] [expr {$depth + 1}]] more more_buffers more_widest
      incr loads $more
      incr buffers [expr {$more_buffers + 1}]
      set widest [expr {max($widest, $more_widest)}]
    } else {
      incr loads
    }
  }
  return [list $loads $buffers [expr {max($widest, [llength [$net getITerms]] - 1)}]]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] loads buffers widest
puts "Scan enable: $loads pins behind $buffers buffers, widest fanout $widest"

# Report the L1 buffers' distance from their pins
set worst_distance 0.0
foreach name $l1_buffers {
  set inst [$block findInst $name]
  set pin_box [[[[$inst findITerm Y] getNet] get1stBTerm] getBBox]
  set box [$inst getBBox]
  set distance [expr {(abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])) / double($dbu)}]
  set worst_distance [expr {max($worst_distance, $distance)}]
}
puts [format "L1 buffers: farthest %.2f um from its pin" $worst_distance]

# Report
report_design_area
report_worst_slack -max
report_tns
report_design_area > $reports/placed_area.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/placed_hold.txt
report_checks -to [get_ports {l1_req_valid l1_req_data* l1_req_id*}] -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/placed_l1.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Save the database, the DEF for sign-off and the netlist
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
