include = "signoff/artery_xbar.limits.toml"
design = "designs/artery_xbar.json"

[files]
synth = "build/flow/artery_xbar/synth/artery_xbar.v"
def = "build/artery_xbar/artery_xbar.placed.def"

[[macro]]
name = "port_slice"
lef = "build/port_slice/abstract/port_slice.lef"
lib = { slow = "build/port_slice/abstract/port_slice_ss.lib", typical = "build/port_slice/abstract/port_slice_tt.lib", fast = "build/port_slice/abstract/port_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/artery_xbar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/artery_xbar/shift.sdc"]
