include = "signoff/bicm.limits.toml"
design = "eco/design_pause.json"
patience = 4

[files]
synth = "build/bicm_pause/synth.v"
odb = "build/bicm_pause/final.odb"
gds = "build/bicm_pause/final.gds"

# ECO ON THE BASE
# The pause revision is the base's final database with the edits of eco/pause_edits.txt.
[frozen]
start = "build/bicm/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["pause_pin_reg", "spare_pause_flop_0"]
reason = "the spare flop at the pin becomes the pause register and takes its RTL name; it stays on its clock leaf and in its place"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["flow/bicm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bicm_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bicm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # the kit's LEF with a gate area on each input, as routed

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "chip resets, asserted asynchronously and released through two-stage synchronizers in their own domain"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored, and no register field lies above bit 25"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core's flops to clk_cfg's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# PORT ENVIRONMENT
# Driver and load at every port as the interface document assumes them.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in functional mode, where scan_en holds them idle: half the core period, as the
# functional SDC sets them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan shift at 25 MHz: the tester's budget is a quarter of the 40 ns period on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM PINS
# The macro's Liberty limits address and mask slew to 0.04 ns, which no cell meets; the
# SDC's own transition limit holds on these pins instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "0.04 ns slew limit of the SRAM view on address and mask pins, which no sky130hd cell meets"
