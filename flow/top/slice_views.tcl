# Slice abstract and timing views

source flow/common/util.tcl
run_hook setup

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views_dir

# Read the corner's libraries only, because a view written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
# The SRAMs have a typical view alone, which serves every corner.
set cell_libs [dict create \
  slow $::env(SLOW_CELL_LIBS) \
  fast $::env(FAST_CELL_LIBS) \
  typical [string map {_SS_ _TT_} $::env(SLOW_CELL_LIBS)]]
puts "Slice views: $corner corner"
foreach lib [concat [dict get $cell_libs $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

set ::clock_tree_built 1

# Drop set_driving_cell from the constraints, because the model would
# count the clock port's driving cell into every arc. Leave scan_en free,
# so that the model carries its setup and hold and the top can time it in
# the shift mode.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set sdc_file $views_dir/vlsq_slice_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell} $line]} continue
  if {[regexp {^\s*set_case_analysis .*scan_en} $line]} continue
  puts $sdc_out $line
}
close $sdc_out
read_sdc $sdc_file
source $::env(RC_SCRIPT)

# Extract the routed wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views_dir/vlsq_slice_$corner.spef
read_spef $views_dir/vlsq_slice_$corner.spef
report_clock_latency > $views_dir/latency_$corner.rpt

# Save the mean arrival at the slice's registers, which the top's tree
# must make up for at each slice's clock pin
set latency [open $views_dir/vlsq_slice_$corner.latency w]
puts $latency [format %.2f [mean_clock_arrival clk]]
close $latency
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name vlsq_slice_$corner -cell_name vlsq_slice $views_dir/vlsq_slice_$corner.lib
puts "Slice views: wrote $views_dir/vlsq_slice_$corner.lib"

# Write the abstract and the cell count once, from the slow session
# The count leaves out taps, fill and decap, as the placement check does.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/vlsq_slice.lef
  puts "Slice views: wrote $views_dir/vlsq_slice.lef"
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
  }
  set count [open $views_dir/vlsq_slice.cells w]
  puts $count $cells
  close $count
  puts "Slice views: $cells cells"
}
