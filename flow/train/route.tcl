# Functional ECO: the new cells placed and routed on the released top

source flow/common/util.tcl
source flow/eco/cells.tcl
source flow/top/corners.tcl
source flow/train/apply.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(TRAIN_BASE_DB)
run_hook top
set block [ord::get_db_block]
set_dont_use $::env(PNR_DONT_USE)

# Note where every instance of the release stands
note_base_cells

# Start the edits: take the fillers away, then apply the decisions
remove_fillers
global_route -start_incremental
source $out/eco/train_eco.tcl
source $out/eco/hold.tcl
legalize_new_cells
check_placement -verbose

# Find the two clock nets that gain a sink, which keep their wires
set clock_branches {}
foreach name [lsort -unique $::train_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_branches $name
  }
}
puts "Train ECO: clock nets that gain a branch: $clock_branches"
if {[llength $clock_branches] != 2} {
  fail "[llength $clock_branches] clock nets changed, not 2"
}

# Take off the wires of every other net whose pins changed
set touched {}
foreach name $::train_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique [concat $touched $::train_nets]]
set rerouted 0
foreach name $touched {
  if {$name in $clock_branches} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Train ECO: $rerouted signal nets to reroute"

# Read the constraints, so that routing sees them
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Hold every other clock net: the router takes special nets as fixed shapes
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getName] ni $clock_branches} {
    $net setSpecial
    lappend clock_nets $net
  }
}
puts "Train ECO: [llength $clock_nets] clock nets held"

# Route globally, then in detail while the router leaves violations
global_route -end_incremental -congestion_report_file $reports/congestion_train.rpt
proc route_markers {path} {
  set report [open $path]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $markers
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set markers [route_markers $reports/route_drc.rpt]
  if {$markers == 0} break
  puts "Train ECO: $markers route violations left, routing again ($round)"
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "Train ECO: antenna violations $antennas"
foreach net $clock_nets {
  $net clearSpecial
}

# Fill, connect and count what the router's checker still finds
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/route_check.rpt
set markers [route_markers $reports/route_check.rpt]
puts "Train ECO: route violations $markers"

# Count the cells that the ECO added, moved, resized or removed
count_eco_cells vlsq $reports/train_cells.rpt

write_db $out/routed.odb
puts "Train ECO: wrote $out/routed.odb"
if {$markers > 0} {
  fail "the ECO's route has $markers violations"
}
