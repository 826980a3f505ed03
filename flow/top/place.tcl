# Top placement

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

# Load the stitched placement and the slice views
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_liberty $::env(SLICE_VIEWS)/vlsq_slice_slow.lib
read_db $out/stitched.odb
run_hook top
read_flow_sdc
source $::env(RC_SCRIPT)
source flow/top/wires.tcl
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_ROUTING_LAYERS)

# Buffer every port that switches
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
puts "Place: design repaired"
report_worst_slack -max

# Repair setup against the slices' views
# Clocks are ideal until the tree, which will balance the slices' flops,
# not their clock pins, against the top's registers.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
puts "Place: setup repaired"

# Legalize
detailed_placement
check_placement
puts "Place: detailed placement done"

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -min > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {net fanout} \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
foreach rpt {wns tns hold} {
  puts "Place: [string trim [read [open $reports/place_$rpt.rpt]]]"
}

# Report the worst path of each named path
proc report_named_path {name args} {
  global reports
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no path for $name"
  }
  set path [lindex $paths 0]
  report_checks -path_delay max -format full_clock_expanded -fields {net fanout} {*}$args \
    > $reports/place_path_$name.rpt
  puts [format "Place: path %-16s slack %8.1f ps from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_named_path squash_loop -from [get_cells {u_range.resolve_*}]
report_named_path squash_pick -to [get_cells {u_coarse.kill_* u_coarse.squash_*}]
report_named_path kill -from [get_cells {u_coarse.kill_*}]
report_named_path e2_to_slice -to [get_pins {u_slice*/elem_*}]
report_named_path kill_to_slice -to [get_pins {u_slice*/kill_* u_slice*/commit_seq*}]
report_named_path e7_from_slice -from [get_pins {u_slice*/verdict_* u_slice*/oldest_* u_slice*/elem_credit}]

# Report where the shared units landed
# The units are not fenced: regions around their registers pulled the logic
# apart from them and raised the wire length sixfold in a trial. They find
# their places from their pins, and this table shows each unit's centre.
set dbu [$block getDbUnitsPerMicron]
set units {u_opq u_coarse u_lwt u_regs u_range u_idxbuf u_agu u_xbar}
foreach unit $units {
  set unit_cells($unit) 0
  set unit_x($unit) 0.0
  set unit_y($unit) 0.0
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![info exists unit_cells($unit)]} continue
  lassign [$inst getLocation] x y
  incr unit_cells($unit)
  set unit_x($unit) [expr {$unit_x($unit) + $x}]
  set unit_y($unit) [expr {$unit_y($unit) + $y}]
}
set table [open $reports/place_units.rpt w]
puts $table [format "%-10s %7s %9s %9s" unit cells x_um y_um]
foreach unit $units {
  set count $unit_cells($unit)
  if {$count == 0} {
    fail "no cells of $unit"
  }
  set line [format "%-10s %7d %9.1f %9.1f" $unit $count \
    [expr {$unit_x($unit) / $count / $dbu}] [expr {$unit_y($unit) / $count / $dbu}]]
  puts $table $line
  puts "Place: $line"
}
close $table

# Count cells
# Taps, fill and decap are left out, as in the placement check's count.
set top_cells 0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
  incr top_cells
  set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set slice_cells [string trim [read [open $::env(SLICE_VIEWS)/vlsq_slice.cells]]]
set placed_cells [expr {$top_cells + 8 * $slice_cells}]
set counts [open $reports/place_cells.rpt w]
puts $counts [format "top_cells %d\ntop_cell_area_um2 %.1f\nslice_cells %d\nplaced_cells %d" \
  $top_cells $top_area $slice_cells $placed_cells]
close $counts
puts [format "Place: top %d cells (%.1f um2), slice %d, placed total %d" $top_cells $top_area $slice_cells $placed_cells]

# Report the fanout of the scan enable tree
proc enable_tree {net} {
  set loads 0
  set buffers 0
  set widest [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set out [[$iterm getInst] findITerm Y]
    if {[[$iterm getMTerm] getName] eq "A" && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lassign [enable_tree [$out getNet]] more more_buffers more_widest
      incr loads $more
      incr buffers [expr {$more_buffers + 1}]
      set widest [expr {max($widest, $more_widest)}]
    } else {
      incr loads
    }
  }
  return [list $loads $buffers $widest]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] loads buffers widest
puts "Place: scan enable reaches $loads pins behind $buffers buffers, widest fanout $widest"
puts [format "Figure wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
puts "Place: wrote $out/placed.odb and placed.def"
