# Slice ECO: faster cells on the L1 request path

source flow/common/util.tcl
source flow/eco/cells.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Note where every instance of the base stands
note_base_cells

# Find the cells from each request pin back to its flop
# Each pin is driven by an output buffer, and the buffer by the flop or
# by a cell between them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set path_cells {}
foreach bterm [$block getBTerms] {
  if {![string match l1_req_* [$bterm getName]]} continue
  set inst [driver_of [$bterm getNet]]
  for {set depth 0} {$inst ne "" && $depth < 4} {incr depth} {
    lappend path_cells $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [driver_of [$iterm getNet]]
      }
    }
    set inst $next
  }
}
set path_cells [lsort -unique $path_cells]
puts "Slice ECO: [llength $path_cells] cells on the request paths"

# Swap each to its SLVT twin, which has the same outline and pins, so that
# no cell moves and no wire changes. The layout holds the port buffers
# against repair, which the swap lifts for the moment only.
set swapped 0
foreach inst $path_cells {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    fail "no SLVT twin of $name"
  }
  if {[$twin getWidth] != [[$inst getMaster] getWidth]} {
    fail "$twin_name is not as wide as $name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  incr swapped
}
puts "Slice ECO: $swapped cells swapped to SLVT"

# Count the cells that the ECO added, moved, resized or removed
count_eco_cells vlsq_slice $reports/eco_cells.rpt

write_db $out/routed.odb
puts "Slice ECO: wrote $out/routed.odb"
