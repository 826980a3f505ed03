# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first and macros last
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Keep every register as written, in its own polarity, so that the
# equivalence and sign-off checks pair them with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# Report
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt

# Check that every flop has a scan twin
set plain {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match DFF* $master] && ![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend plain "[get_full_name $cell] $master"
  }
}
if {[llength $plain]} {
  puts "Error: flops without a scan twin:\n[join [lrange $plain 0 19] \n]"
  exit 1
}

write_netlist $out
