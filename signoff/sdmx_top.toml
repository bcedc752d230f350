include = "signoff/sdmx_top.limits.toml"
design = "designs/sdmx_top.json"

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
