# Mariestad-NMS sign-off configuration
include = ["signoff/mariestad_nms.limits.toml", "signoff/mariestad_nms.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Kit macros, each with the project's own overwriting model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan ports stand in the RTL and are wired by the scan stage
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "suppress_start_ns"
to_ns = "suppress_end_ns"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 2.0, fakeram7_64x256 = 2.0 }

# Bump feed points, written from the routed layout by make bumps
[[rebuilt]]
committed = "signoff/mariestad_nms.bumps.toml"
built = "build/flow/bumps.toml"

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/xcheck_unreset_tvalid.patch"
command = "scripts/reset_xcheck.sh rtl"
says = "XCHECK FAIL"

# Port budgets in the test modes
# The tester drives and samples every port with 1 ns each way: in capture
# against scan_clk0, in shift against the shift clock of the port's group.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in func
# With scan_en low no scan input is read and each scan output only mirrors a
# chain's last flop, so the func constraints give them the box stream's
# half-period budget against clk.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Coverage exclusions
[[coverage.exclude]]
module = "box_merger"
text = ["default: begin"]
reason = "the state register resets to a legal code and moves only between legal codes"

[[coverage.exclude]]
module = "frame_control"
text = ["default: begin"]
reason = "the phase takes only the five codes of the specification"

[[coverage.exclude]]
module = "suppressor"
text = ["end else if (!have_two) begin"]
reason = "a third free engine exists only when N_ENGINES is over 2, and the top sets 2"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latches that the scan stage puts where a chain crosses into the next-later group; transparent while the earlier group's shift clock is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word-aligned, and the register map decodes apb_paddr[11:2]"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[216]", "s_axis_tdata[217]", "s_axis_tdata[218]", "s_axis_tdata[219]", "s_axis_tdata[220]", "s_axis_tdata[221]", "s_axis_tdata[222]", "s_axis_tdata[223]", "s_axis_tdata[224]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]", "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]", "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"]
reason = "the specification's anchor beat ignores bits [255:216] of s_axis_tdata"

# Clock-domain crossings, as the specification's clocking section describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.xreq", "u_config_sync.xack", "u_config_sync.core_loaded", "u_clock_reset.core_port_rst_sync"]
reason = "the configuration request and acknowledge of the four-phase handshake, the core's loaded flag and the core port reset, each sampled by two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.core_rst_meta", "u_clock_reset.core_port_rst_meta", "u_clock_reset.core_port_rst_sync"]
reason = "the core reset pin reaches only its two synchronizers: one samples it through two flops, the other clears at once and releases on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.apb_rst_meta", "u_clock_reset.apb_port_rst_meta", "u_clock_reset.apb_port_rst_sync"]
reason = "the APB reset pin reaches only its two synchronizers: one samples it through two flops, the other clears at once and releases on the second pclk edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.xcmd", "u_apb_regs.xtab_addr", "u_apb_regs.xtab_wdata", "u_apb_regs.topk", "u_apb_regs.thresh", "u_apb_regs.overlap"]
reason = "quasi-static request fields and configuration, held from before the request rises until the acknowledge returns; the core reads them only in the serve states entered from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.xrdata", "u_config_sync.xerr"]
reason = "the answer to a request, held from before the acknowledge rises until the next request; the APB side takes it only on the synchronized acknowledge"

# In test mode every reset output follows its pin, past the synchronizers, as
# the specification's clocking section says. The shift constraints hold rst_n
# and presetn released; the capture constraints time them as tester inputs, 0
# to 1 ns against scan_clk0, so the tester drives them synchronously to the
# capture clock.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "the test-mode reset bypass: the pins drive the synchronous resets directly, and the tester holds them steady around every capture edge"
