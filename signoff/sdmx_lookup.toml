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
