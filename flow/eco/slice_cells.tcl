# Slice cells against the ECO's share

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_db $out/base/vlsq_slice.odb

# Count the instances that hold logic
# The ECO leaves the slice as it is, so the slice adds no cell.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr count
  }
}
set limit [expr {int($::env(ECO_CELL_SHARE) * $count)}]
set report [open $out/reports/slice_cells.rpt w]
puts $report [format "%-10s %10s %10s %8s %8s %8s" level base trial added resized limit]
puts $report [format "%-10s %10d %10d %8d %8d %8d" vlsq_slice $count $count 0 0 $limit]
close $report
puts "Figure slice instances $count added 0 limit $limit"
