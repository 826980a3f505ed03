# vlsq bank slice, ECO revision: implementation

include = ["signoff/vlsq_slice_eco.limits.toml", "signoff/vlsq_slice.limits.toml"]
design = "designs/vlsq_slice.json"

# layout stage that the layout checks read: final, or placed before routing
[vars]
layout = "final"
build = "build/vlsq_slice_eco"
base = "build/vlsq_slice"

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsq_slice_shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# crossbar elements, kill and commit
[[timing.port]]
name = ["elem_valid", "elem_store", "elem_seq*", "elem_index*", "elem_addr*", "elem_mask*", "kill_*", "commit_seq*"]
modes = ["func", "shift"]
input_pct = [0, 70]

# synchronized reset from the top
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [0, 50]

# verdicts, buffer head and element credit
[[timing.port]]
name = ["verdict_*", "oldest_*", "elem_credit"]
modes = ["func", "shift"]
output_pct = [0, 70]

# L1 bank port
[[timing.port]]
name = ["l1_credit"]
modes = ["func", "shift"]
input_pct = [0, 70]

[[timing.port]]
name = ["l1_req_*"]
modes = ["func", "shift"]
output_pct = [0, 80]

# scan chains
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drive and load of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan muxes and chain wiring come after synthesis, so scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; functional mode holds scan_en low"

# The slice's ECO swaps the cells on the L1 request paths to their SLVT
# twins in place: no cell moves and no wire changes.
[frozen]
start = "$base/final.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
