# Flat timing across the slice boundary

source scripts/flat_design.tcl

if {![info exists ::env(CHECK_MODE)]} {
  fail "CHECK_MODE is not set"
}
set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {$coupling != 1.0} {
  append label " coupling x$coupling"
}
set summary [open $::env(CHECK_REPORT) w]
set paths [file rootname $::env(CHECK_REPORT)].paths
file delete $paths
proc say {line} {
  puts $line
  puts $::summary $line
}

# Split the slices' pins by direction, leaving out their clock pins
set slice_in {}
set slice_out {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vlsq_slice" *]] {
  if {[string match */clk [get_full_name $pin]]} continue
  if {[get_property $pin direction] eq "input"} {
    lappend slice_in $pin
  } else {
    lappend slice_out $pin
  }
}
if {![llength $slice_in] || ![llength $slice_out]} {
  fail "no slice pins to time through"
}
puts "flat: [llength $slice_in] slice inputs, [llength $slice_out] slice outputs"

# Separate the top's own registers from the slices' registers
foreach kind {clock data} {
  set top_$kind {}
  set slice_$kind {}
  foreach pin [all_registers -${kind}_pins] {
    if {[string match u_slice* [get_full_name $pin]]} {
      lappend slice_$kind $pin
    } else {
      lappend top_$kind $pin
    }
  }
}
puts "flat: [llength $top_clock] top and [llength $slice_clock] slice register clock pins"

# Report the worst path of a kind, and keep the five worst in full
proc worst {kind delay select} {
  set args [concat [list -path_delay $delay -group_path_count 1 -sort_by_slack] $select]
  set ends [find_timing_paths {*}$args]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    fail "no $check path $kind"
  }
  set end [lindex $ends 0]
  say [format "PATH %s %s %s slack %.1f from %s to %s" $::label $check $kind [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  set args [lreplace $args 2 3 -group_path_count 5]
  report_checks {*}$args -digits 1 -fields {slew capacitance fanout} >> $::paths
}

# Time every path, then those across the boundary; CHECK_DELAYS may keep
# one side only
set delays {max min}
if {[info exists ::env(CHECK_DELAYS)] && $::env(CHECK_DELAYS) ne ""} {
  set delays $::env(CHECK_DELAYS)
  foreach delay $delays {
    if {$delay ni {max min}} {
      fail "CHECK_DELAYS names $delay, not max or min"
    }
  }
}
set failed 0
foreach delay $delays {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set count [sta::endpoint_violation_count $delay]
  say [format "TIMING %s %s worst %.1f tns %.1f failing endpoints %d" $label $check $slack $total $count]
  worst overall $delay {}
  worst from_registers $delay [list -from [all_registers -clock_pins]]
  worst inside_slices $delay [list -from $slice_clock -to $slice_data]
  worst top_to_slice $delay [list -from $top_clock -through $slice_in]
  worst port_to_slice $delay [list -from [all_inputs] -through $slice_in]
  worst slice_to_top $delay [list -through $slice_out -to $top_data]
  worst slice_to_port $delay [list -through $slice_out -to [all_outputs]]
  if {$::env(CHECK_MODE) eq "shift"} {
    worst scan_en_to_top $delay [list -from [get_ports scan_en] -to $top_data]
    worst scan_en_to_slices $delay [list -from [get_ports scan_en] -to $slice_data]
  }
  if {$slack < 0} {
    say [format "FAIL %s %s worst slack %.1f ps" $label $check $slack]
    incr failed
  } else {
    say [format "PASS %s %s worst slack %.1f ps" $label $check $slack]
  }
}
close $summary
exit [expr {$failed ? 1 : 0}]
