# Slice clock offsets

# Read each slice's mean register latency from its views, and measure the
# mean arrival at the top's registers, at both corners
proc measure_top_clock {} {
  global inside top_mean
  foreach corner {slow fast} {
    set file [open $::env(SLICE_VIEWS)/vlsq_slice_$corner.latency]
    set inside($corner) [string trim [read $file]]
    close $file
    set top_mean($corner) [mean_clock_arrival clk $corner]
  }
}

# Offset of a slice's registers from the top's: the arrival at the slice's
# clock pin plus the slice's own mean latency, less the mean arrival at the
# top's registers
proc slice_offset {index corner} {
  global inside top_mean
  with_output_to_variable text {report_arrival -scene $corner -digits 3 u_slice$index/clk}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clk arrival at u_slice$index/clk"
  }
  set pin_arrival [expr {($early + $late) / 2}]
  list $pin_arrival [expr {$pin_arrival + $inside($corner) - $top_mean($corner)}]
}

# Write the offsets of all slices at both corners, and return the worst
proc report_slice_clocks {path prefix} {
  global inside top_mean
  set table [open $path w]
  puts $table [format "%-9s %-5s %9s %9s %9s %9s" slice corner pin_ps inside_ps top_ps offset_ps]
  set worst 0.0
  foreach corner {slow fast} {
    for {set index 0} {$index < 8} {incr index} {
      lassign [slice_offset $index $corner] pin_arrival offset
      set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
      set line [format "%-9s %-5s %9.1f %9.1f %9.1f %9.1f" u_slice$index $corner $pin_arrival \
        $inside($corner) $top_mean($corner) $offset]
      puts $table $line
      puts "$prefix: $line"
    }
  }
  close $table
  puts [format "%s: worst offset of a slice's registers from the top's %.1f ps" $prefix $worst]
  return $worst
}
