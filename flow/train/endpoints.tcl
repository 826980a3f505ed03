# Functional ECO: setup and hold of the new and changed endpoints

source flow/common/util.tcl
source flow/top/corners.tcl
run_hook setup

read_db $::env(ENDPOINT_DB)
run_hook top
set mode $::env(ENDPOINT_MODE)

# Read the mode's constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Read the extracted wires, or estimate them from the placement
if {$::env(ENDPOINT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ENDPOINT_SPEF)
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Report setup at the slow corner and hold at the fast one for each endpoint
proc endpoint_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
set file [open $::env(ENDPOINT_REPORT) w]
puts $file [join {mode parasitics endpoint setup_ss_ps hold_ff_ps} \t]
set source [open $::env(ENDPOINT_LIST)]
foreach name [split [string trim [read $source]] \n] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  set line [join [list $mode $parasitics $name [endpoint_slack $pin max slow] [endpoint_slack $pin min fast]] \t]
  puts $file $line
  puts "Endpoint: $line"
}
close $source
close $file

# Report the worst paths to them
report_checks -to [get_pins [split [string trim [exec cat $::env(ENDPOINT_LIST)]] \n]] -path_delay min -corner fast \
  -group_path_count 20 -fields {slew capacitance} -digits 1 > $::env(ENDPOINT_REPORT).paths

# Fail on a negative slack where asked
if {$::env(ENDPOINT_CHECK)} {
  set file [open $::env(ENDPOINT_REPORT)]
  gets $file
  set negative 0
  while {[gets $file line] >= 0} {
    foreach slack [lrange [split $line \t] 3 4] {
      if {$slack ne "-" && $slack < 0} {
        incr negative
      }
    }
  }
  close $file
  if {$negative} {
    fail "$negative negative slacks in $::env(ENDPOINT_REPORT)"
  }
}
