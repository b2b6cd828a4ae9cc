include = ["signoff/sbs.limits.toml", "signoff/sbs.power.toml"]
# release 1.2: the functional ECO on the routed layout of release 1.1, with the changed RTL and testbench
# built from eco/ (eco/eco.mk)
name = "sbs"
design = "eco/design.json"
patience = 5

[vars]
base = "build/flow"
build = "build/eco"

[files]
synth = "$build/synth/sbs_synth.v"
def = "$build/orfs/results/asap7/sbs/base/6_final.def"
gds = "$build/orfs/results/asap7/sbs/base/6_final.gds"

# The ECO keeps the base's pins, outline, placement and clock tree. Its new flops, their leaf buffers and the
# buffer ahead of the clk_reg mux's clk_shift pins are the only change of the trees.
[frozen]
start = "$base/orfs/results/asap7/sbs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_response_xbar.g_port*.checked*", "u_response_xbar.g_port*.response_beats*",
    "u_response_xbar.g_port*.dropping*", "u_response_xbar.g_port*.tail_mark*",
    "u_response_xbar.g_output*.half_dropped*", "u_response_xbar.g_output*.wire_dropped*", "eco_clock_leaf_*",
    "eco_shift_match_*", "_157823_"]
reason = "the 188 flops of the change are new sinks, on 20 new leaf buffers that copy their neighbours' leaf buffers on the same parent nets; one buffer ahead of the clk_shift pins of the clk_reg tree's root mux (_157823_ of r14) delays that tree in mode shift alone, so that the clk_shift domain meets its skew limit"

# disturbance expected of the ECO, set before its first run
[[goal]]
figure = "cells_added"
max = 2600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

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

# inputs and outputs that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["link0_tx_side[3]", "link0_tx_side[4]", "link0_tx_side[5]", "link0_tx_side[6]", "link0_tx_side[7]",
    "link1_tx_side[3]", "link1_tx_side[4]", "link1_tx_side[5]", "link1_tx_side[6]", "link1_tx_side[7]",
    "link2_tx_side[3]", "link2_tx_side[4]", "link2_tx_side[5]", "link2_tx_side[6]", "link2_tx_side[7]",
    "link3_tx_side[3]", "link3_tx_side[4]", "link3_tx_side[5]", "link3_tx_side[6]", "link3_tx_side[7]"]
reason = "bits 7:3 of the response sideband are unused and driven 0"

[[allow]]
what = "unread_input"
names = ["link0_rx_side[2]", "link0_rx_side[3]", "link0_rx_side[4]", "link0_rx_side[5]", "link0_rx_side[6]", "link0_rx_side[7]",
    "link1_rx_side[2]", "link1_rx_side[3]", "link1_rx_side[4]", "link1_rx_side[5]", "link1_rx_side[6]", "link1_rx_side[7]",
    "link2_rx_side[2]", "link2_rx_side[3]", "link2_rx_side[4]", "link2_rx_side[5]", "link2_rx_side[6]", "link2_rx_side[7]",
    "link3_rx_side[2]", "link3_rx_side[3]", "link3_rx_side[4]", "link3_rx_side[5]", "link3_rx_side[6]", "link3_rx_side[7]"]
reason = "bits 7:2 of the request sideband are unused and ignored"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "only word addresses are decoded"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 6 bits, and a write to a counter clears it whatever the data"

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
to = ["g_link[*].u_link.*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word", "u_regs.access_write", "u_regs.access_data", "u_regs.read_hold"]
to = ["u_regs.*"]
reason = "register address, data and read data, held from the request until the synchronized acknowledge"

# scan outputs in function
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out follows the last flop of its chain and is read by the tester in mode shift only"
