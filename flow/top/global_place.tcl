# Top global placement

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_lef $::env(SLICE_VIEWS)/vlsq_slice.lef
read_liberty $::env(SLICE_VIEWS)/vlsq_slice_slow.lib
read_db $out/scan.odb
run_hook top
read_flow_sdc
source $::env(RC_SCRIPT)
source flow/top/wires.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_ROUTING_LAYERS)

# Place against the slices' timing views
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -random_seed $::env(TOP_PLACE_SEED)
estimate_parasitics -placement
report_worst_slack -max

write_db $out/global.odb
puts "Global placement: wrote $out/global.odb"
