# Faults for showing that the flow checks fail

set fault $::env(CHECK_FAULT)
puts "Fault: $fault"
set block [ord::get_db_block]
set scratch [file join $::env(STAGE_DIR) faults]
file mkdir $scratch

proc copy_constraints {filter extra} {
  global sdc scratch
  set input [open $sdc]
  set text [read $input]
  close $input
  set copy [file join $scratch [file tail $sdc]]
  set output [open $copy w]
  foreach line [split $text \n] {
    if {$filter eq "" || ![string match $filter $line]} {
      puts $output $line
    }
  }
  puts $output $extra
  close $output
  set sdc $copy
}

switch $fault {
  unmatched {
    # Name a port that the design lacks
    copy_constraints "" "set_false_path -from \[get_ports no_such_port\]"
  }
  unconstrained {
    # Drop every output delay
    copy_constraints "*set_output_delay*" ""
  }
  macro {
    # Move one SRAM onto the other, off the grid
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set anchor [[lindex $macros 0] getBBox]
    set moved [lindex $macros 1]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[$anchor xMin] + 1}] [expr {[$anchor yMin] + 1}]
    $moved setPlacementStatus FIRM
  }
  supply {
    # Cut one cell off its power net
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VDD]
      if {![[$inst getMaster] isBlock] && $iterm ne "NULL"} {
        $iterm disconnect
        puts "Fault: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
