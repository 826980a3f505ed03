# vlsq top level: implementation

include = "signoff/vlsq.limits.toml"
design = "design.json"

# layout stages that the layout checks read: final, or placed before routing
[vars]
layout = "final"
slice_views = "build/vlsq_slice/views"

[files]
synth = "build/vlsq/synth.v"
def = "build/vlsq/$layout.def"
gds = "build/vlsq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsq_shift.sdc"]

# hardened bank slice, eight copies
[[macro]]
name = "vlsq_slice"
lef = "$slice_views/vlsq_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/vlsq_slice_slow.lib", typical = "$slice_views/vlsq_slice_typical.lib", fast = "$slice_views/vlsq_slice_fast.lib" }

# SRAMs inside the slices, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the system; each has a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "during shift the scan path feeds the synchronizers' first stages, so the reset structure is checked in func only"

# register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.core_ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_enable", "u_regs.read_data"]
reason = "the command and the read data are held stable while the synchronized request or acknowledge level selects them"

# Scan muxes and chain wiring come after synthesis, so scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; functional mode holds scan_en low"
