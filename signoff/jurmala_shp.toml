include = "signoff/jurmala_shp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/jurmala_shp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]
