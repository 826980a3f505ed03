# Slice hand-off views of one corner

source flow/common/util.tcl
run_hook setup

set out $::env(STAGE_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read this corner's cells alone, because a model written with several
# corners loaded takes the slow clock-to-output at every corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/final.odb

# Drop set_driving_cell from the constraints of the model, since the model
# would count the clock port's driver into every arc
set input [open $::env(FLOW_SDC)]
set lines [split [read $input] \n]
close $input
set model_sdc $views/model_$corner.sdc
set output [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Extract and time on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vlsq_slice_$corner.spef
read_spef $views/vlsq_slice_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name vlsq_slice_$corner -cell_name vlsq_slice $views/vlsq_slice_$corner.lib

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vlsq_slice.lef
  file copy -force $out/final.v $views/vlsq_slice.v
  write_sdc $views/vlsq_slice.sdc
}
