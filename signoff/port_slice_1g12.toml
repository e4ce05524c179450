# The 1.12 GHz grade (893 ps, doc/plan.rst, section Speed grade 1.12 GHz): the release's configuration
# on the grade's copy of the tree (make grade-1g12-src) and its build in build/1g12/build.
include = "signoff/port_slice_1g12.limits.toml"
design = "designs/port_slice_1g12.json"
name = "port_slice_1g12"

[files]
synth = "build/1g12/build/port_slice/synth/port_slice.v"
def = "build/1g12/build/port_slice/port_slice.final.def"
gds = "build/1g12/build/port_slice/port_slice.gds"

# scan flops and chains are added in the layout, and the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by placement"

# the run-time views carry no internal power, so power takes the specification's figure per macro
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/1g12/build/flow/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
lib = { typical = "build/1g12/build/flow/views/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["build/1g12/src/constraints/port_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1g12/src/constraints/port_slice/shift.sdc"]

# port budgets of the partition, derived in doc/flow.rst; the link from the crossbar's for 893 ps
[[timing.port]]
name = "lo_ready"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lo_*"
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "li_ready"
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "li_*"
input_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_axi_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "port_id*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["s_axi_wlast"]
reason = "the slice counts W beats from AWLEN, which AXI4 allows a subordinate to do; WLAST carries nothing more"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test logic of its own; the pin keeps one scan interface for every level"
