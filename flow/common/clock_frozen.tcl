# Frozen clock wiring and slice clock arrivals

source flow/common/util.tcl
set started [clock seconds]

proc say {line} {
  puts "Clock frozen: $line"
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

proc need {path} {
  if {![file readable $path]} {
    stop "missing input $path"
  }
  return $path
}

# Keep the items of the first list that the second lacks, repeats counted
proc only_in {first second} {
  set counts [dict create]
  foreach item $second {
    dict incr counts $item
  }
  set only {}
  foreach item $first {
    if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
      dict incr counts $item -1
    } else {
      lappend only $item
    }
  }
  return $only
}

set level [setting CLOCK_LEVEL]
set label [setting CLOCK_LABEL]
set db_path [need [setting CLOCK_DB]]
set record_path [setting CLOCK_RECORD]
set base_record [optional CLOCK_BASE_RECORD]
set fault [optional CLOCK_FAULT]
set branches [optional CLOCK_BRANCHES]
switch $level {
  top { set clock_ports {clk reg_clk} }
  slice { set clock_ports {clk} }
  default { stop "unknown level $level" }
}
if {$fault ne "" && $base_record eq ""} {
  stop "a fault goes into the ECO database only"
}

# Read the base's record in the ECO session
if {$base_record ne ""} {
  set base_wiring [dict create]
  set base_sinks [dict create]
  set base_arrivals [dict create]
  set file [open [need $base_record]]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      database { set base_db [lindex $line 1] }
      net { dict set base_wiring [lindex $line 1] [lindex $line 2] }
      sinks { dict set base_sinks [lindex $line 1] [lindex $line 2] }
      arrival { dict set base_arrivals [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
      default { stop "unparsed line in $base_record: [string range $line 0 80]" }
    }
  }
  close $file
  if {![info exists base_db] || ![dict size $base_wiring]} {
    stop "no clock net in $base_record"
  }
  set base_shapes [tcl::mathop::+ 0 {*}[lmap shapes [dict values $base_wiring] {llength $shapes}]]
  say "base record of $base_db: [dict size $base_wiring] nets, $base_shapes shapes"
}

# Read the corners' views at the top, where the slice pins are timed
if {$level eq "top"} {
  foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_CELL_LIBS FAST_CELL_LIBS MACRO_LIBS RC_SCRIPT SLICE_VIEWS} {
    setting $name
  }
  foreach view {vlsq_slice.lef vlsq_slice_slow.lib vlsq_slice_fast.lib} {
    need $::env(SLICE_VIEWS)/$view
  }
  say "$label views from $::env(SLICE_VIEWS)"
  source flow/top/corners.tcl
}
run_hook setup
say "$label database $db_path"
attempt "reading $db_path" { read_db $db_path }
if {$level eq "top"} {
  run_hook top
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $db_path"
}

# Trace the clock nets from a clock port through the tree's buffers,
# inverters and clock gates, and stop at every other load
set tree_cells {^(BUF|INV|ICG)}

proc clock_nets {port} {
  global block tree_cells
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the clock port $port"
  }
  set queue [list [$bterm getNet]]
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp $tree_cells [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# List a net's wire shapes in database units, sorted: the layer and
# rectangle of each segment or patch, the name and origin of each via
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::dbShape]

proc wire_shapes {net} {
  global shape_iterator shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

# Decode a wire into its steps, or fail on a step that the fault cannot
# write back
proc decode_wire {wire} {
  set names [dict create \
    $::odb::dbWireDecoder_PATH path $::odb::dbWireDecoder_RULE rule $::odb::dbWireDecoder_POINT point \
    $::odb::dbWireDecoder_RECT rect $::odb::dbWireDecoder_VIA via $::odb::dbWireDecoder_TECH_VIA tech_via]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {![dict exists $names $code]} {
      odb::delete_dbWireDecoder $decoder
      error "wire step $code"
    }
    switch [dict get $names $code] {
      path { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      rule { lappend steps [list rule [$decoder getRule]] }
      point { lappend steps [list point {*}[$decoder getPoint]] }
      rect { lappend steps [list rect {*}[$decoder getRect]] }
      via { lappend steps [list via [$decoder getVia]] }
      tech_via { lappend steps [list tech_via [$decoder getTechVia]] }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

# Move the longest straight clock segment (a path of two points) one
# track across its direction, for the fault wire
proc move_clock_segment {nets} {
  set longest 0
  foreach net $nets {
    if {[$net getWire] eq "NULL" || [catch {decode_wire [$net getWire]} steps]} continue
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $steps $index 0] ne "path"} continue
      set first [expr {$index + 1}]
      if {[lindex $steps $first 0] eq "rule"} {
        incr first
      }
      set after [expr {$first + 2}]
      if {[lindex $steps $first 0] ne "point" || [lindex $steps $first+1 0] ne "point"} continue
      if {$after < $count && [lindex $steps $after 0] ne "path"} continue
      lassign [lrange [lindex $steps $first] 1 2] x0 y0
      lassign [lrange [lindex $steps $first+1] 1 2] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length > $longest} {
        set longest $length
        set chosen [list $net $steps $first [lindex $steps $index 1]]
      }
    }
  }
  if {$longest == 0} {
    stop "fault: no straight clock segment to move"
  }
  lassign $chosen net steps first layer
  set pitch [$layer getPitch]
  set horizontal [expr {[lindex $steps $first 2] == [lindex $steps $first+1 2]}]
  set before [wire_shapes $net]

  # Write the wire back step by step, the two points moved
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [$net getWire]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    switch [lindex $step 0] {
      path {
        if {[lindex $steps $index+1 0] eq "rule"} {
          $encoder newPath [lindex $step 1] [lindex $step 2] [lindex $steps $index+1 1]
        } else {
          $encoder newPath [lindex $step 1] [lindex $step 2]
        }
      }
      rule {}
      point {
        lassign [lrange $step 1 2] x y
        if {$index == $first || $index == $first + 1} {
          if {$horizontal} { incr y $pitch } else { incr x $pitch }
        }
        $encoder addPoint $x $y
      }
      rect { $encoder addRect {*}[lrange $step 1 4] }
      via { $encoder addVia [lindex $step 1] }
      tech_via { $encoder addTechVia [lindex $step 1] }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder

  # Check that exactly the one segment moved
  set after [wire_shapes $net]
  set removed [only_in $before $after]
  set added [only_in $after $before]
  if {[llength $removed] != 1 || [llength $added] != 1 || [llength $before] != [llength $after]} {
    stop "fault: moving one segment of [$net getName] changed [llength $removed] shapes"
  }
  puts [format "Fault: %s segment of %s, %.3f um long, moved %.3f um %s" [$layer getName] [$net getName] \
    [expr {double($longest) / [$::block getDbUnitsPerMicron]}] [expr {double($pitch) / [$::block getDbUnitsPerMicron]}] \
    [expr {$horizontal ? "north" : "east"}]]
  puts "Fault: was $removed, is $added"
}

# Give a quarter of its drive to the first buffer above u_slice3/clk that
# drives a branch of the tree, not only the pin, for the fault arrival
proc resize_slice_buffer {} {
  global block
  set net [[[$block findInst u_slice3] findITerm clk] getNet]
  for {set level 0} {$level < 10} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      stop "fault: no buffer above u_slice3/clk"
    }
    if {[llength [$net getITerms]] > 2} break
    set net [[$driver findITerm A] getNet]
  }
  set old [[$driver getMaster] getName]
  if {![regexp {^BUFx(\d+)f?(_.*)$} $old -> drive suffix] || $drive < 8} {
    stop "fault: [$driver getName] is a $old, not a buffer of x8 or more"
  }
  set new BUFx[expr {$drive / 4}]$suffix
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    stop "fault: no master $new"
  }
  $driver setDoNotTouch 0
  $driver swapMaster $master
  puts "Fault: [$driver getName] on [$net getName] resized from $old to $new"
}

# Gather the clock nets of every clock port
set nets [dict create]
foreach port $clock_ports {
  set found [clock_nets $port]
  say "$label $port network: [dict size $found] nets"
  set nets [dict merge $nets $found]
}

# Check that the trace reached every net marked as clock, and at the top
# every slice's clock pin
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $nets [$net getName]]} {
    lappend missed [$net getName]
  }
}
if {[llength $missed]} {
  stop "[llength $missed] clock nets not reached from $clock_ports, such as [lrange $missed 0 4]"
}
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vlsq_slice"} {
      lappend slices [$inst getName]
    }
  }
  set slices [lsort -dictionary $slices]
  if {![llength $slices]} {
    stop "no vlsq_slice instance in $db_path"
  }
  foreach slice $slices {
    set pin [[$block findInst $slice] findITerm clk]
    if {[$pin getNet] eq "NULL" || ![dict exists $nets [[$pin getNet] getName]]} {
      stop "$slice/clk is not on the clk network"
    }
  }
}

# Plant the fault wire now. It leaves its net open, so at the top the
# extraction stops the session after the wiring verdict.
switch $fault {
  "" {}
  wire {
    # Move a segment of a net other than the ones that may gain a branch
    move_clock_segment [lmap {name net} $nets {expr {$name in $branches ? [continue] : $net}}]
  }
  branch {
    # Move a segment of one of the nets that may gain a branch, which
    # removes one of its base shapes
    if {![llength $branches]} {
      stop "fault branch needs CLOCK_BRANCHES"
    }
    move_clock_segment [lmap name $branches {dict get $nets $name}]
  }
  arrival {
    if {$level ne "top"} {
      stop "fault arrival needs the top level"
    }
  }
  default { stop "unknown fault $fault" }
}

# Record the wiring before extraction, which drops the router's patches
set wiring [dict create]
set shape_count 0
set unrouted {}
dict for {name net} $nets {
  set shapes [wire_shapes $net]
  if {![llength $shapes] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
  dict set wiring $name $shapes
  incr shape_count [llength $shapes]
}
if {[llength $unrouted]} {
  stop "[llength $unrouted] clock nets without wires, such as [lrange $unrouted 0 4]"
}
say "$label wiring: [dict size $wiring] nets, $shape_count shapes"

# Write this database's record, the wiring first
file mkdir [file dirname $record_path]
set file [open $record_path w]
puts $file [list database $db_path]
dict for {name shapes} $wiring {
  puts $file [list net $name $shapes]
}
dict for {name net} $nets {
  puts $file [list sinks $name [llength [$net getITerms]]]
}
close $file
say "$label record $record_path"

# Tell whether every base-only shape is a segment that the new branch's
# junction split into pieces: pieces on its layer, as wide as it and in
# line with it, whose lengths cover it exactly
proc split_only {gone come} {
  foreach item $gone {
    lassign $item layer x0 y0 x1 y1
    if {$layer eq "via"} {
      return 0
    }
    set vertical [expr {$x1 - $x0 < $y1 - $y0}]
    set spans {}
    foreach piece $come {
      lassign $piece player px0 py0 px1 py1
      if {$player ne $layer} continue
      if {$vertical && $px0 == $x0 && $px1 == $x1 && $py0 >= $y0 && $py1 <= $y1} {
        lappend spans [list $py0 $py1]
      } elseif {!$vertical && $py0 == $y0 && $py1 == $y1 && $px0 >= $x0 && $px1 <= $x1} {
        lappend spans [list $px0 $px1]
      }
    }
    set reach [expr {$vertical ? $y0 : $x0}]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} {
        return 0
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < ($vertical ? $y1 : $x1) || [llength $spans] < 2} {
      return 0
    }
  }
  return 1
}

# Compare the wiring net by net, exactly
set failures 0
if {$base_record ne ""} {
  set missing [lmap name [dict keys $base_wiring] {expr {[dict exists $wiring $name] ? [continue] : $name}}]
  set added [lmap name [dict keys $wiring] {expr {[dict exists $base_wiring $name] ? [continue] : $name}}]
  set changed {}
  set gained {}
  set branch_shapes 0
  set split_shapes 0
  dict for {name shapes} $base_wiring {
    if {![dict exists $wiring $name]} continue
    set now [dict get $wiring $name]
    set kept [expr {![llength [only_in $shapes $now]]}]
    if {!$kept && $name in $branches} {
      set kept [split_only [only_in $shapes $now] [only_in $now $shapes]]
    }
    if {$kept && [llength $now] == [llength $shapes]} continue
    # A net named to gain a branch keeps every base shape, adds shapes and
    # has one sink more; any other difference is a change
    if {$name in $branches && $kept && [llength $now] > [llength $shapes]
        && [dict exists $base_sinks $name]
        && [llength [[dict get $nets $name] getITerms]] == [dict get $base_sinks $name] + 1} {
      lappend gained $name
      incr branch_shapes [expr {[llength $now] - [llength $shapes]}]
      incr split_shapes [llength [only_in $shapes $now]]
    } else {
      lappend changed $name
    }
  }
  set unbranched [lmap name $branches {expr {$name in $gained ? [continue] : $name}}]
  if {[llength $missing] || [llength $added] || [llength $changed] || [llength $unbranched]} {
    puts [format "FAIL clock wiring: %d of %d nets changed, %d missing, %d added, %d of %d named nets without their branch" \
      [llength $changed] [dict size $base_wiring] [llength $missing] [llength $added] [llength $unbranched] \
      [llength $branches]]
    foreach name [lrange $missing 0 4] {
      say "  missing in the ECO: $name"
    }
    foreach name [lrange $added 0 4] {
      say "  added in the ECO: $name"
    }
    foreach name [lrange $unbranched 0 4] {
      say "  no branch added to: $name"
    }
    foreach name [lrange $changed 0 4] {
      set old [dict get $base_wiring $name]
      set new [dict get $wiring $name]
      set gone [only_in $old $new]
      set come [only_in $new $old]
      say "  $name: [llength $old] shapes in the base, [llength $new] in the ECO"
      foreach item [lrange $gone 0 3] {
        say "    base only: $item"
      }
      foreach item [lrange $come 0 3] {
        say "    ECO only:  $item"
      }
    }
    incr failures
  } elseif {[llength $gained]} {
    puts "PASS clock wiring: [dict size $wiring] nets as in the base, but for [llength $gained] nets that keep every\
 base shape ($split_shapes split in line where a branch joins) and gain $branch_shapes shapes to one new sink each: $gained"
  } else {
    puts "PASS clock wiring: [dict size $wiring] nets and $shape_count shapes as in the base"
  }
}

# Time the slice clock pins at both corners
# Write the extracted parasitics out and read them back for each corner,
# because the timer otherwise leaves the extracted wires out (the pins
# came out at less than half their arrival).
set arrivals [dict create]
if {$level eq "top"} {
  set ::clock_tree_built 1
  read_sdc [need [setting CLOCK_SDC]]
  set_propagated_clock [all_clocks]
  source $::env(RC_SCRIPT)
  set spef [optional CLOCK_SPEF]
  if {$spef eq ""} {
    set spef [file rootname $record_path].spef
    say "$label extracting to $spef"
    attempt "extracting $db_path" {
      extract_parasitics -ext_model_file [need [setting RCX_RULES]]
      write_spef $spef
    }
  }
  foreach corner {slow fast} {
    attempt "reading $spef" { read_spef -corner $corner [need $spef] }
  }

  # Check that every clock net has parasitics
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set lines [split [string trim $text] \n]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]
      || ![regexp {^Found (\d+) partially unannotated drivers} [lindex $lines $count+1] -> partly]} {
    stop "unparsed annotation report"
  }
  set drivers {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
      }
    }
  }
  foreach line [concat [lrange $lines 1 $count] [lrange $lines $count+2 end]] {
    if {[dict exists $drivers [string trim $line]]} {
      stop "no parasitics on the clock net [dict get $drivers [string trim $line]]"
    }
  }

  # Resize the buffer once the parasitics are read, because its new pins
  # would leave the net open to the extraction
  if {$fault eq "arrival"} {
    resize_slice_buffer
  }

  # Measure and record the early and late rise arrivals
  foreach corner {slow fast} {
    foreach slice $slices {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $slice/clk }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no clk arrival at $slice/clk at the $corner corner"
      }
      dict set arrivals $slice $corner [list $early $late]
    }
  }
  say "$label arrivals at [llength $slices] slice pins, slow and fast"
  set file [open $record_path a]
  dict for {slice corners} $arrivals {
    dict for {corner values} $corners {
      puts $file [list arrival $slice $corner {*}$values]
    }
  }
  close $file
}

# Compare the slice pins' arrivals
# The base timed against itself differs by 0.000 ps. With the tree's cells
# and wires unchanged, only the ECO's new neighbours can move a pin, since
# their coupling counts in full in the extracted capacitance: about
# 0.032 fF/um more beside an M6 trunk at the tree's double spacing. A
# neighbour along every horizontal wire from clk to a slice pin (about
# 955 um, 31 fF on nine nets) moves the pin about 20 ps later at the slow
# corner and 9.5 ps at the fast one. A quarter of that is allowed, which at
# the fast corner is also a quarter of the top's 10 ps hold margin. A larger
# shift means that more than the neighbours changed, or that the hold paths
# must be timed again.
set tolerance [dict create slow 5.0 fast 2.5]
if {$level eq "top" && $base_record ne ""} {
  if {[dict size $base_arrivals] != [llength $slices]} {
    stop "the base record has [dict size $base_arrivals] slices, the ECO [llength $slices]"
  }
  say [format "%-9s %-5s %10s %10s %8s %11s %10s %8s" slice corner base_late eco_late diff base_early eco_early diff]
  set worst 0.0
  set outside 0
  foreach corner {slow fast} {
    foreach slice $slices {
      if {![dict exists $base_arrivals $slice $corner]} {
        stop "no $corner arrival of $slice/clk in $base_record"
      }
      lassign [dict get $base_arrivals $slice $corner] base_early base_late
      lassign [dict get $arrivals $slice $corner] early late
      set late_diff [expr {$late - $base_late}]
      set early_diff [expr {$early - $base_early}]
      say [format "%-9s %-5s %10.3f %10.3f %8.3f %11.3f %10.3f %8.3f" $slice $corner \
        $base_late $late $late_diff $base_early $early $early_diff]
      foreach diff [list $late_diff $early_diff] {
        set worst [expr {max($worst, abs($diff))}]
        if {abs($diff) > [dict get $tolerance $corner]} {
          incr outside
        }
      }
    }
  }
  if {$outside} {
    puts [format "FAIL clock arrival: %d of %d slice pin arrivals beyond %.1f ps (slow) or %.1f ps (fast), worst %.3f ps" \
      $outside [expr {4 * [llength $slices]}] [dict get $tolerance slow] [dict get $tolerance fast] $worst]
    incr failures
  } else {
    puts [format "PASS clock arrival: every slice pin within %.1f ps (slow) and %.1f ps (fast) of the base, worst %.3f ps" \
      [dict get $tolerance slow] [dict get $tolerance fast] $worst]
  }
}

say [format "done in %d s" [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]
