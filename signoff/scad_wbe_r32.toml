include = "signoff/scad_wbe.limits.toml"
design = "build/r32_src/design.json"

[files]
synth = "build/r32/synth/scad_wbe.v"
def = "build/r32/pnr/12_eco.def"
gds = "build/r32/gds/scad_wbe_r32.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/r32_src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/r32_src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/r32_src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/r32_src/rtl/models/fakeram7_256x32.sv"]

# SCAN CAPTURE CLOCK
# The locked capture entry is optional, for the configurations released
# before capture was timed. This one must time capture, so it repeats the
# entry without optional and fails if the mode is missing or misnamed.
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# DIVIDER FLOPS
# The divider flops sit at the root of the core_clk tree because the half and
# quarter trees start from them; clocked at the mean they would push the
# divided trees past their insertion cap and skew. div_rst_n reaches them
# with its own input delay, timed at their early clock.
[[timing.offset]]
name = ["u_clocking.u_divider.u_half_flop", "u_clocking.u_divider.u_quarter_flop"]
reason = "divider flops clocked at the root of the core tree, ahead of the mean, so that the divided trees start from them"

# PORTS
# Budgets of the ports that the specification leaves to the implementation.
# The divider reset comes from the chip clock controller on core_clk.
[[timing.port]]
name = ["div_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

# In shift and capture every port is timed against the 10 ns scan clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In capture the tester drives and strobes every port on the scan clock as
# in shift, a quarter of its period from the mean clock arrival.
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every neighbour drives through a mid-size buffer into a short channel.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = [
  "chk_tag[22]", "chk_tag[23]", "chk_tag[24]", "chk_tag[25]", "chk_tag[26]", "chk_tag[27]",
  "chk_tag[28]", "chk_tag[29]", "chk_tag[30]", "chk_tag[32]", "chk_tag[33]", "chk_tag[34]",
  "chk_tag[35]", "chk_tag[36]", "chk_tag[37]", "chk_tag[38]", "chk_tag[39]", "chk_tag[40]",
  "chk_tag[41]", "chk_tag[42]", "chk_tag[43]", "chk_tag[44]", "chk_tag[45]", "chk_tag[46]",
  "chk_tag[47]"
]
reason = "reserved tag bits, and index bits above 6, since a rank never has 128 chunks staged at once"

[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "byte address bits and write data that no register holds"

[[allow]]
what = "unread_input"
names = [
  "xlt_rsp_data[41]", "xlt_rsp_data[42]", "xlt_rsp_data[43]", "xlt_rsp_data[44]",
  "xlt_rsp_data[45]", "xlt_rsp_data[46]", "xlt_rsp_data[47]", "xlt_rsp_data[48]",
  "xlt_rsp_data[49]", "xlt_rsp_data[50]", "xlt_rsp_data[51]", "xlt_rsp_data[52]",
  "xlt_rsp_data[53]", "xlt_rsp_data[54]", "xlt_rsp_data[55]", "xlt_rsp_data[56]",
  "xlt_rsp_data[57]", "xlt_rsp_data[58]", "xlt_rsp_data[59]", "xlt_rsp_data[60]",
  "xlt_rsp_data[61]", "xlt_rsp_data[62]", "xlt_rsp_data[63]"
]
reason = "the translation response ignores its upper bits"

# CROSSINGS
# The raw resets reach only their two-flop synchronizers and the AND gates
# that hold the port handshakes low.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "asserted asynchronously and released through wbe_sync"

# The register handshake crosses both ways through wbe_sync, and so does the
# core-alive flag that the management side reads.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_req$*", "u_regs.core_ack$*", "u_clocking.core_open$*"]
reason = "four-phase handshake strobes and the core-alive flag"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.answer_*"]
reason = "request and answer words held stable while the strobe beside them is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# HAND-OFF VIEWS
# The abstract and timing models equal those that make signoff-r32 builds
# from the routed layout (make views-r32 copies them here).
[[rebuilt]]
committed = "views/r32/scad_wbe_r32.lef"
built = "build/r32/handoff/scad_wbe_r32.lef"

[[rebuilt]]
committed = "views/r32/*.lib"
built = "build/r32/handoff/*.lib"
