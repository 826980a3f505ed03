# Shared helpers of the layout steps

# Source a tool hook if the tool has one for this step
proc run_hook {name} {
  set path [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "Hook: $name"
    uplevel #0 [list source $path]
  }
}

# Options of hold repair that a tool hook may add
set ::hold_repair_options {}

# Round to a grid, in microns
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Stop the step with a message
proc fail {message} {
  puts "Error: $message"
  exit 1
}

# Master area in square microns
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Read the functional constraints with scan_en free
# The functional mode holds scan_en at 0, and the shift mode times it at
# its own period of 10 ns. Layout reads one mode, so it frees the enable
# here and gives its paths to clk registers eight clk cycles (9.4 ns,
# inside the shift period) with the hold check kept at the launch edge.
# Repair then sizes the enable's tree and mends its hold as the shift mode
# needs. Paths to reg_clk registers are left to the shift mode, since the
# two clocks have no common period in this mode.
proc read_flow_sdc {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk]
  if {[llength [get_clocks -quiet reg_clk]]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
  }
}
