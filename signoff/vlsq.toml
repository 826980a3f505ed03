# vlsq top level: implementation

include = "signoff/vlsq.limits.toml"
design = "design.json"

# layout stages that the layout checks read: final, or placed before routing
[vars]
layout = "final"
build = "build/vlsq"
slice_views = "build/vlsq_slice/views"

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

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

# raw resets in the shift mode, where scan_en is timed and the scan muxes
# leave the synchronizers' reset paths in the analysis
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the shift mode no longer holds scan_en, so each raw reset reaches its two-flop synchronizer through the scan mux as in the functional mode; the system asserts it asynchronously and releases it before shifting starts"

# register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.core_ack", "u_regs.u_ack_sync.q"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer, and the register side's synchronized acknowledge echoed back into the core domain through another"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_enable", "u_regs.read_data"]
reason = "the command and the read data are held stable while the synchronized request or acknowledge level selects them; the read data changes only when the core performs an access, which it never does in reset, and after a core reset only once the echo of the register side's acknowledge is 0, so it does not change while the register side can load reg_rdata from an acknowledge that it sees"

# Scan muxes and chain wiring come after synthesis, so scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0, "vlsq_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the top's own scan flops now drive each slice's first chain input; functional mode holds scan_en low, so no scan input reaches a register"

# inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["disp_op[14]", "disp_op[31]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "wb0_data[49]", "wb0_data[50]", "wb0_data[51]", "wb0_data[52]", "wb0_data[53]", "wb0_data[54]", "wb0_data[55]", "wb0_data[56]", "wb0_data[57]", "wb0_data[58]", "wb0_data[59]", "wb0_data[60]", "wb0_data[61]", "wb0_data[62]", "wb0_data[63]", "wb1_data[49]", "wb1_data[50]", "wb1_data[51]", "wb1_data[52]", "wb1_data[53]", "wb1_data[54]", "wb1_data[55]", "wb1_data[56]", "wb1_data[57]", "wb1_data[58]", "wb1_data[59]", "wb1_data[60]", "wb1_data[61]", "wb1_data[62]", "wb1_data[63]"]
reason = "reserved op-descriptor bits 14 and 31; register writes use bit 0 alone (CTRL has one bit and a counter clears on any write); writeback bits 49 to 63 cannot change a 48-bit address or a stride, which is taken as its low 49 bits with bit 48 as its sign"

# The load-wait table's index with one pc bit moved: the bench's case group
# 12, which trains and reads the counters one pc bit at a time, must fail
[[fault]]
patch = "tests/faults/lwt_index_pc_bits.patch"
fails = "bench"
