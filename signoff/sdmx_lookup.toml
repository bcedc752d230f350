include = "signoff/sdmx_lookup.limits.toml"
design = "designs/sdmx_lookup.json"

[files]
synth = "build/sdmx_lookup/synth.v"
odb = "build/sdmx_lookup/final.odb"
gds = "build/sdmx_lookup/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdmx_lookup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdmx_lookup.shift.sdc"]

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

# Partition ports face port registers of the top across at most about 200 um of repeated M7,
# so each side keeps 400 ps of the cycle and the wires take the rest.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The flow swaps the flops for scan flops and stitches the chains after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow's scan swap and stitch after synthesis"
