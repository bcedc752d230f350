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

# committed partition views
[[rebuilt]]
committed = "views/*.lib"
built = "build/abstract/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/abstract/*.lef"
