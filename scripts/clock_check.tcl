# Clock arrival across both levels

source scripts/flat_design.tcl

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc figures {values} {
  format "mean %.1f min %.1f max %.1f" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Take each flop's arrival midway between early and late, in ps
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no $clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set group top
    regexp {^(u_slice\d+)/} $name -> group
    dict lappend found $group [expr {($early + $late) / 2.0}]
  }
  return $found
}

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Hold every flop within the port-register window of the common mean
set failed 0
foreach clock {clk reg_clk} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set found [arrivals $clock]
  if {![dict exists $found top]} {
    fail "no top flop on $clock"
  }
  set all [concat {*}[dict values $found]]
  set common [mean $all]
  set top_mean [mean [dict get $found top]]
  say [format "CLOCK %s %s all flops %d %s skew %.1f window %.1f" $::env(CHECK_CORNER) $clock [llength $all] \
    [figures $all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $window]
  foreach group [lsort -dictionary [dict keys $found]] {
    set values [dict get $found $group]
    set line [format "CLOCK %s %s %s flops %d %s offset %.1f" $::env(CHECK_CORNER) $clock $group [llength $values] \
      [figures $values] [expr {[mean $values] - $top_mean}]]
    if {$group ne "top"} {
      set pin [get_pins $group/$clock]
      set at_pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      append line [format " pin %.1f insertion %.1f" $at_pin [expr {[mean $values] - $at_pin}]]
    }
    say $line
    if {$group ne "top" && abs([mean $values] - $top_mean) > $window} {
      say [format "FAIL %s %s %s mean is %.1f ps from the top's" $::env(CHECK_CORNER) $clock $group [expr {[mean $values] - $top_mean}]]
      incr failed
    }
  }
  if {$clock eq "clk"} {
    foreach slice $slice_names {
      if {![dict exists $found $slice]} {
        fail "no $clock flop in $slice"
      }
    }
  }
  set outside [llength [lmap value $all {expr {abs($value - $common) > $window ? 1 : [continue]}}]]
  if {$outside} {
    say [format "FAIL %s %s %d of %d flops outside %.1f ps of the mean %.1f" $::env(CHECK_CORNER) $clock $outside \
      [llength $all] $window $common]
    incr failed
  } else {
    say [format "PASS %s %s every flop within %.1f ps of the mean" $::env(CHECK_CORNER) $clock $window]
  }
}
close $report
exit [expr {$failed ? 1 : 0}]
