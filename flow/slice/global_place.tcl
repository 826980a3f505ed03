# Slice global placement

source flow/common/util.tcl
source flow/common/platform.tcl
run_hook setup

set out $::env(STAGE_DIR)
read_db $out/scan.odb
read_flow_sdc
source $::env(RC_SCRIPT)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(SLICE_ROUTING_LAYERS) -clock $::env(SLICE_ROUTING_LAYERS)

# Place, driven by timing
global_placement -timing_driven -density $::env(SLICE_PLACE_DENSITY) -random_seed $::env(SLICE_PLACE_SEED)
estimate_parasitics -placement
report_worst_slack -max

write_db $out/global.odb
