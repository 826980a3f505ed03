# Flat design of both levels at one corner

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

foreach name {CHECK_CORNER CHECK_SDC CHECK_REPORT TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Read the corner's cells before the SRAMs
set corner $::env(CHECK_CORNER)
switch $corner {
  SS { set cell_libs SLOW_CELL_LIBS }
  TT { set cell_libs TYPICAL_CELL_LIBS }
  FF { set cell_libs FAST_CELL_LIBS }
  default { fail "unknown corner $corner" }
}
if {![info exists ::env($cell_libs)] || $::env($cell_libs) eq ""} {
  fail "$cell_libs is not set"
}
puts "flat: reading the $corner libraries"
foreach lib [concat $::env($cell_libs) $::env(MACRO_LIBS)] {
  read_liberty [need $lib]
}

# Link the top over the slice's netlist
puts "flat: linking $::env(TOP_NETLIST) over $::env(SLICE_NETLIST)"
read_verilog [need $::env(SLICE_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design vlsq
set slices [get_cells -filter "ref_name == vlsq_slice" *]
if {[llength $slices] == 0} {
  fail "no vlsq_slice instance in $::env(TOP_NETLIST)"
}
set slice_names [lsort -dictionary [lmap slice $slices {get_full_name $slice}]]
puts "flat: [llength $slice_names] slices ([join $slice_names { }])"

# Read the top's parasitics, then each slice copy's under its instance. A
# coupling factor other than 1 scales every coupling capacitance of both
# levels, to bound what switching neighbours can do to a delay.
need $::env(TOP_SPEF)
need $::env(SLICE_SPEF)
set coupling 1.0
if {[info exists ::env(CHECK_COUPLING)] && $::env(CHECK_COUPLING) ne ""} {
  set coupling $::env(CHECK_COUPLING)
  if {![string is double -strict $coupling] || $coupling < 0} {
    fail "CHECK_COUPLING is not a factor: $coupling"
  }
}
puts "flat: reading $::env(TOP_SPEF), coupling capacitance times $coupling"
read_spef -coupling_reduction_factor $coupling $::env(TOP_SPEF)
foreach name $slice_names {
  puts "flat: reading $::env(SLICE_SPEF) under $name"
  read_spef -coupling_reduction_factor $coupling -path $name $::env(SLICE_SPEF)
}

# Check that every driver with a load has parasitics; drivers of unused
# outputs have none in either level's SPEF
set unannotated [file rootname $::env(CHECK_REPORT)].unannotated
report_parasitic_annotation -report_unannotated > $unannotated
set stream [open $unannotated]
set lines [split [string trim [read $stream]] \n]
close $stream
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]
    || [lindex $lines end] ne "Found 0 partially unannotated drivers."
    || $count != [llength $lines] - 2} {
  fail "unparsed annotation report $unannotated, or partly annotated drivers"
}
set loaded 0
foreach line [lrange $lines 1 end-1] {
  set pin [get_pins [string trim $line]]
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      puts "flat: no parasitics on the net of [get_full_name $pin], which has loads"
      incr loaded
      break
    }
  }
}
if {$loaded} {
  fail "$loaded loaded nets without parasitics"
}
puts "flat: every loaded net has parasitics ($count drivers without a load have none)"

# Constrain with the propagated tree
set ::clock_tree_built 1
puts "flat: reading [need $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
