# vlsq top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 20,000 cells of its own; ceiling at twice that
cells = 40000

# top share of the 2.5% static drop; each slice has 0.8%
[limits]
ir_drop_pct = 1.7

# signals on M1 to M7, power mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register-port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# dispatch and commit
[[timing.port]]
name = ["disp_*", "commit_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# scalar writeback, index and L1 credits
[[timing.port]]
name = ["wb0_*", "wb1_*", "idx_*", "l1_credit*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# L1 requests
[[timing.port]]
name = ["l1_req*"]
modes = ["func", "shift"]
output_pct = [0, 40]

# squash
[[timing.port]]
name = ["squash_*"]
modes = ["func", "shift"]
output_pct = [0, 45]

# register port, against reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained unit-stride stream: eight 8-byte checks per cycle
[[goal]]
figure = "bench_checks_per_cycle"
min = 8.0

# L outline's bounding box from the slices at 48% and channels of at most 12 um: 793.6 x 190.1 um, 150,844 um2
[[goal]]
figure = "die_area_um2"
max = 155000.0
