# Shared helpers of the layout steps

# Source a tool hook if the tool has one for this step
proc run_hook {name} {
  set path [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "Hook: $name"
    uplevel #0 [list source $path]
  }
}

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
