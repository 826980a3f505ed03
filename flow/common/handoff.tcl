# Hand-off views of one level

source flow/common/util.tcl
run_hook setup

set level $::env(HANDOFF_LEVEL)
set revision $::env(HANDOFF_REVISION)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set slice_models $::env(HANDOFF_SLICE_MODELS)
set spef $out/$level.spef
file mkdir $out $work

# Each corner's cells, the SRAMs' typical view, which serves every corner,
# and at the top the slice's model of the same corner and revision
set cell_libs [dict create \
  ss $::env(SLOW_CELL_LIBS) \
  tt [string map {_SS_ _TT_} $::env(SLOW_CELL_LIBS)] \
  ff $::env(FAST_CELL_LIBS)]

proc corner_libs {corner} {
  set libs [concat [dict get $::cell_libs $corner] $::env(MACRO_LIBS)]
  if {$::slice_models ne ""} {
    lappend libs $::slice_models/vlsq_slice_$corner.lib
  }
  return $libs
}

# Stop where a block in the design has no timing view
proc check_block_models {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
      fail "no timing view of $master, which [$inst getName] instantiates"
    }
  }
}

# Abstract and parasitics
if {$corner eq "" && $mode eq ""} {
  puts "Handoff: $revision $level, abstract and parasitics"

  # Load the slow corner first, because without Liberty the extraction
  # splits the wires otherwise than the final stage of the flow does
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
  check_block_models
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "Handoff: wrote $out/$level.lef"

  # The kit has one set of extraction rules, so one SPEF serves every corner.
  source $::env(RC_SCRIPT)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "Handoff: wrote $spef"
  exit 0
}

# Timing model of one corner
# Read this corner's libraries alone, because a model written with several
# corners loaded takes the slow clock-to-output at every corner.
if {$corner ne ""} {
  puts "Handoff: $revision $level, $corner model"
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
  check_block_models
  read_spef $spef

  # Drop set_driving_cell, because the model would count the clock port's
  # driving cell into every arc. Drop the scan_en case analysis, so that
  # the model carries scan_en's setup and hold for the shift mode.
  set input [open $::env(HANDOFF_SDC)]
  set lines [split [read $input] \n]
  close $input
  set model_sdc $work/model_$corner.sdc
  set output [open $model_sdc w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*set_case_analysis\M.*\mscan_en\M} $line]} {
      puts "Handoff: left out of the model: $line"
      continue
    }
    puts $output $line
  }
  close $output

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  set design [[ord::get_db_block] getName]
  set model $out/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $design $model
  puts "Handoff: wrote $model"
  exit 0
}

# Constraints of one mode, as the end of the flow reads them, written out
# so that the file needs no other. Every corner is loaded, so that each
# port budget counts from the register nearest the mean arrival at all
# three.
puts "Handoff: $revision $level, $mode constraints"
define_corners {*}[dict keys $cell_libs]
foreach corner [dict keys $cell_libs] {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
check_block_models
foreach corner [dict keys $cell_libs] {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set written $work/${level}_$mode.sdc
write_sdc $written

# Take the library off each driving cell, because with several corners
# loaded write_sdc names the first corner's, which a reader of another
# corner does not have
set input [open $written]
set lines [split [string trimright [read $input] \n] \n]
close $input
set constraints $out/${level}_$mode.sdc
set output [open $constraints w]
foreach line $lines {
  if {[regexp {^set_driving_cell\M} $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $output
puts "Handoff: wrote $constraints"
