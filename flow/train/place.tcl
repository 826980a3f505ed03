# Functional ECO: the new cells placed, for timing before the route

source flow/common/util.tcl
source flow/top/corners.tcl
source flow/train/apply.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_db $::env(TRAIN_BASE_DB)
run_hook top

# Take the fillers away and apply the decisions
remove_fillers
source $out/eco/train_eco.tcl
legalize_new_cells
check_placement -verbose

write_db $out/placed.odb
puts "Train ECO: wrote $out/placed.odb"
