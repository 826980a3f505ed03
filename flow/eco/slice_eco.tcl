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

# Swap the cells that the decisions name to their SLVT twins
# A twin has the same outline and pins, so no cell moves and no wire
# changes. The layout holds the port buffers against repair, which the
# swap lifts for the moment only.
set swapped 0
proc swap_to_twin {name twin_name} {
  set inst [$::block findInst $name]
  set twin [$::db findMaster $twin_name]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    fail "cannot swap $name to $twin_name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  incr ::swapped
}
source $::env(ECO_COMMANDS)
puts "Slice ECO: $swapped cells swapped to SLVT"

# Count the cells that the ECO added, moved, resized or removed
count_eco_cells vlsq_slice $reports/eco_cells.rpt

write_db $out/routed.odb
puts "Slice ECO: wrote $out/routed.odb"
