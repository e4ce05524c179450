include = "signoff/artery_xbar.limits.toml"
design = "designs/artery_xbar.json"

[files]
synth = "build/flow/artery_xbar/synth/artery_xbar.v"
def = "build/artery_xbar/artery_xbar.final.def"
gds = "build/artery_xbar/artery_xbar.gds"

[[macro]]
name = "port_slice"
lef = "build/artery_xbar/abstract/port_slice.lef"
gds = "build/port_slice/port_slice.gds"
lib = { slow = "build/artery_xbar/abstract/port_slice_ss.lib", typical = "build/artery_xbar/abstract/port_slice_tt.lib", fast = "build/artery_xbar/abstract/port_slice_ff.lib" }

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

# ports the locked limits leave to the implementation, and every port in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "p*_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hmastlock", "ahb_htrans[0]", "apb_pstrb", "apb_pprot"]
reason = "the bridge makes every AHB-Lite beat a transfer of its own, so burst type, lock and NONSEQ against SEQ change nothing; APB registers are written whole and take no protection"
