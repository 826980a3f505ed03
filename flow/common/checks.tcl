# Flow checks of a placed level

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

read_db $::env(CHECK_DB)
set sdc $::env(FLOW_SDC)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  source flow/common/faults.tcl
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set passed 0

proc verdict {name problems} {
  global failures passed
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [llength $problems] in all"
    }
    lappend failures $name
  } else {
    puts "PASS $name"
    incr passed
  }
}

# Read the constraints, keeping the warnings
with_output_to_variable sdc_log { read_sdc $sdc }
puts $sdc_log
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# Check that every constraint names something
set problems {}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend problems $line
  }
}
verdict "constraints match the design" $problems

# Check that every endpoint and port is constrained
with_output_to_variable setup_log { check_setup -verbose }
puts $setup_log
set problems [lsearch -all -inline -not [split [string trim $setup_log] \n] {}]
with_output_to_variable unconstrained_log {
  report_checks -unconstrained -path_delay max -format end -group_path_count 1000000
}
foreach line [split $unconstrained_log \n] {
  if {[string match "*unconstrained*" $line]} {
    lappend problems $line
  }
}
verdict "every endpoint constrained" $problems

# Check legal placement
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
verdict "placement legal" $problems

# Check the macros: fixed, inside the core, on the row grid, apart
set problems {}
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid} {
      lappend problems "$name is off the manufacturing grid at $coordinate"
    }
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "$name is off the row grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macro found"
}
verdict "macros legal" $problems

# Check that every supply pin is on its supply net
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
verdict "supplies connected" $problems

puts "$passed passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
