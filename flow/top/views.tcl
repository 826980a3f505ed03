# Top hand-off views of one corner

source flow/common/util.tcl
run_hook setup

set out $::env(STAGE_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read this corner's cells and slice view alone
set cell_libs [dict create \
  slow $::env(SLOW_CELL_LIBS) \
  fast $::env(FAST_CELL_LIBS) \
  typical [string map {_SS_ _TT_} $::env(SLOW_CELL_LIBS)]]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
foreach lib [concat [dict get $cell_libs $corner] $::env(MACRO_LIBS) $::env(SLICE_VIEWS)/vlsq_slice_$corner.lib] {
  read_liberty $lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Extract and time on the extracted wires
# The kit has one set of extraction rules, so every corner's SPEF comes
# from the same rules.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vlsq_$corner.spef
read_spef $views/vlsq_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the netlist, the constraints as read and the layout once, with the
# slow corner
if {$corner eq "slow"} {
  file copy -force $out/final.v $views/vlsq.v
  write_sdc $views/vlsq.sdc
  file copy -force $out/final.gds $views/vlsq.gds
}
puts "Views: wrote the $corner views to $views"
