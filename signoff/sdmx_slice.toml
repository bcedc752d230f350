include = "signoff/sdmx_slice.limits.toml"
design = "designs/sdmx_slice.json"

[files]
synth = "build/sdmx_slice/synth.v"
odb = "build/sdmx_slice/final.odb"
gds = "build/sdmx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdmx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdmx_slice.shift.sdc"]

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
