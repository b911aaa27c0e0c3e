# Palpa-PCS sign-off configuration: the implementation's part
include = ["signoff/palpa_pcs.limits.toml", "signoff/palpa_pcs.sources.toml"]
design = "design.json"
# The rtl check's first read of the RTL ran past its time-out at patience 4 beside the other
# checks in run signoff-full (alone it passed in 1,871 s).
patience = 8

# The stage is 6_final for sign-off; an earlier one serves a trial of the netlist checks.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/palpa_pcs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/palpa_pcs/base/$stage.odb"
gds = "build/flow/results/asap7/palpa_pcs/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets the specification leaves to the implementation
# The tester drives and strobes every data port on scan_clk in shift mode, with 3 ns on each side.
[[timing.port]]
name = ["gasket_*", "timer_*", "reg_*", "mac_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clk_div4_out forwards scan_clk in shift mode.
[[timing.clock]]
name = ["scan_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# In functional mode the scan outputs carry the last flop of each chain, bounded at half a clk_core period.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Macros, with our own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement by the flow's own scripts"

# Clock-domain crossings between the clk_reg side and the core side
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.rst_div4", "u_register_port.request_level", "u_register_port.u_register_file.acknowledge_level", "u_timestamp_log.pointer_toggle", "u_timestamp_log.write_gray"]
reason = "two-flop synchronizers: the reset handshake, the request and acknowledge levels, the read-pointer toggle and the Gray-coded log write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "u_clock_reset.rst_reg"]
reason = "asynchronous resets at the pins and the clk_reg reset into the core side, each released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_wdata", "u_register_port.access_address"]
to = ["u_register_port.u_register_file.write_q", "u_register_port.u_register_file.wdata_q", "u_register_port.u_register_file.address_q"]
reason = "request fields held stable from the request level's toggle until the acknowledge, and taken on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_register_file.answer_data", "u_register_port.u_register_file.answer_error"]
to = ["u_register_port.reg_rdata", "u_register_port.reg_err"]
reason = "answer fields held stable before the acknowledge level toggles, and taken on the synchronized acknowledge level"

[[crossing]]
scheme = "qualified"
from = ["u_timestamp_log.read_cross"]
to = ["u_timestamp_log.read_pointer_seen", "u_timestamp_log.reader_cleared"]
reason = "log read pointer held stable before its toggle, and taken when the synchronized toggle arrives"

[[crossing]]
scheme = "other"
from = ["u_register_port.access_wdata[20]"]
to = ["scan_out"]
reason = "in functional mode scan_out[7] carries the last flop of clk_reg's chain, which nothing samples; the port is timed against clk_core only to bound it. The chain ends on access_wdata[20] whatever the placement (specification, Scan), and the floorplan check fails when it ends elsewhere"

# In shift mode the tester holds both resets inactive, and the synchronizer stages shift as scan flops.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_reg_n"]
reason = "the tester holds both resets inactive while the chains shift"
