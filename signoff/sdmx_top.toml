include = "signoff/sdmx_top.limits.toml"
design = "designs/sdmx_top.json"
# The flat top holds five partitions, 36 SRAMs and about 110,000 cells, so every tool gets four
# times its usual time.
patience = 4

[files]
synth = "build/sdmx_top/synth.v"
odb = "build/sdmx_top/final.odb"
gds = "build/sdmx_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdmx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdmx_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# hardened partitions
# Each view is written from the routed partition in a session with its corner alone loaded
# (make abstract) and committed under views/ (make views).
[[macro]]
name = "sdmx_slice"
lef = "views/sdmx_slice.lef"
gds = "build/sdmx_slice/final.gds"
lib = { slow = "views/sdmx_slice_slow.lib", typical = "views/sdmx_slice_typical.lib", fast = "views/sdmx_slice_fast.lib" }
model = ["rtl/slice/sdmx_slice.sv"]

[[macro]]
name = "sdmx_lookup"
lef = "views/sdmx_lookup.lef"
gds = "build/sdmx_lookup/final.gds"
lib = { slow = "views/sdmx_lookup_slow.lib", typical = "views/sdmx_lookup_typical.lib", fast = "views/sdmx_lookup_fast.lib" }
model = ["rtl/lookup/sdmx_lookup.sv"]

# Shift mode keeps the functional budgets of each interface at the 10 ns shift clock.
[[timing.port]]
name = "upl*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "host*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Test ports come from the tester through the pad ring, with the host lanes' budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The flow swaps the flops for scan flops and stitches the chains after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow's scan swap and stitch after synthesis"

# clock-domain crossings (interface manual, register port and notices)
# The register port runs on clk_reg and the datapath on clk_core, with no fixed phase.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_toggle", "u_core_regs.done_toggle", "u_notice_fifo.write_gray_q",
  "u_notice_fifo.read_gray_q", "rst_core_n", "rst_reg_n"]
reason = "request and completion toggles of the register handshake, the notice FIFO's Gray pointers, and both reset inputs, each taken into the other domain by a two-flop synchroniser (sdmx_sync); the resets are synchronised as levels into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_addr", "u_regs.access_wdata", "u_regs.access_we", "u_core_regs.done_rdata",
  "u_notice_fifo.g_entry[*].data_q"]
reason = "held by the sending side from the toggle until the far side's synchronised copy of it has come back (register request and completion), or written before the Gray write pointer that exposes the entry (notice FIFO)"

# The uplink receiver has no tag control to carry, so each slice drives bits 30 to 15 of
# xs_n2h_tmeta as constant 0 and its timing view has no arc for them. Bits 14 to 0 (channel,
# flood, vport and clear) are not named here.
[[crossing]]
scheme = "static"
from = ["u_slice*.xs_n2h_tmeta[15]", "u_slice*.xs_n2h_tmeta[16]", "u_slice*.xs_n2h_tmeta[17]",
  "u_slice*.xs_n2h_tmeta[18]", "u_slice*.xs_n2h_tmeta[19]", "u_slice*.xs_n2h_tmeta[20]",
  "u_slice*.xs_n2h_tmeta[21]", "u_slice*.xs_n2h_tmeta[22]", "u_slice*.xs_n2h_tmeta[23]",
  "u_slice*.xs_n2h_tmeta[24]", "u_slice*.xs_n2h_tmeta[25]", "u_slice*.xs_n2h_tmeta[26]",
  "u_slice*.xs_n2h_tmeta[27]", "u_slice*.xs_n2h_tmeta[28]", "u_slice*.xs_n2h_tmeta[29]",
  "u_slice*.xs_n2h_tmeta[30]"]
to = ["u_xbar.u_out*.u_outmux.xd_tmeta"]
reason = "constant outputs of the slices (tag control bits of a frame from the uplink, always 0); the crossbar registers capture them unchanged"

# committed partition views
[[rebuilt]]
committed = "views/*.lib"
built = "build/abstract/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/abstract/*.lef"
