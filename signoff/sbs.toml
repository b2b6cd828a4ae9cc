include = ["signoff/sbs.limits.toml", "signoff/sbs.power.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/flow"

# the sign-off tools read an older database schema than the layout tool writes, so the layout goes as DEF
[files]
synth = "$build/orfs/results/asap7/sbs/base/1_2_yosys.v"
def = "$build/orfs/results/asap7/sbs/base/6_final.def"
gds = "$build/orfs/results/asap7/sbs/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbs_shift.sdc"]

# scan chains are stitched by location during placement; the RTL holds scan_out at 0
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location during placement, and the RTL drives scan_out low"

# each macro at its specification figure, active every cycle
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.2
fakeregfile_128x64 = 1.5

# crossings between clk_link, clk_core and clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_ingress.u_fifo.write_gray", "g_link[*].u_link.u_ingress.u_fifo.read_gray_export",
    "g_link[*].u_link.u_egress.u_fifo.write_gray", "g_link[*].u_link.u_egress.u_fifo.read_gray_export"]
reason = "FIFO pointers cross Gray-coded, one bit changing per step, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_ingress.u_flush.ready", "g_link[*].u_link.u_egress.u_flush.ready",
    "g_link[*].u_link.u_ingress.read_ready", "g_link[*].u_link.u_egress.write_ready",
    "g_link[*].u_link.u_ingress.overflow_link", "u_regs.request", "u_regs.done"]
reason = "levels that change at most once per handshake and are held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_reg_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_link.stage1", "u_reset_sync_reg.stage1", "u_reset_sync_reg_core.stage1"]
reason = "asynchronous reset inputs, each into a reset synchronizer of every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2", "u_reset_sync_link.stage2"]
reason = "the synchronized core and link resets, taken into the other domain through a synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_link.u_ingress.u_fifo.g_entry[*].value", "g_link[*].u_link.u_egress.u_fifo.g_entry[*].value"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word", "u_regs.access_write", "u_regs.access_data", "u_regs.read_hold"]
reason = "register address, data and read data, held from the request until the synchronized acknowledge"

# scan outputs in function
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out follows the last flop of its chain and is read by the tester in mode shift only"
