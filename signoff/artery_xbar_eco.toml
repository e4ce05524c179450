include = "signoff/artery_xbar.limits.toml"
design = "designs/artery_xbar_eco.json"

# The timing audit searches from each of the 2,751 input ports on its own, twice (before and after
# the exceptions), at about 1.1 s a search on the routed top and slowly rising (run t20, and a timed
# session on its database: 0.7 s at the first ports, 1.2 s after 300). That is about two hours
# against a 20-minute time-out, so every time-out here is ten times the default.
patience = 10
name = "artery_xbar_eco"

# the urgent-port revision: the patched RTL's synthesis, and the scripted change of the routed base
[files]
synth = "build/eco/synth/artery_xbar.v"
def = "build/artery_xbar_eco/artery_xbar.final.def"
gds = "build/artery_xbar_eco/artery_xbar.gds"

# Against the routed base, only the new logic may differ. The five URGENT flops and urgent_settle
# hang on existing clock leaves, which the clock tree's sinks then show.
[frozen]
start = "build/artery_xbar/artery_xbar.final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_config.urgent*"]
reason = "the URGENT register's five flops and urgent_settle join existing clock leaves of the tree; the tree's own cells, places and other sinks stay"

# added and moved cells share one budget
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# The SoC feeds the top through bumps about 54 um apart across and 50 um along the M9 straps,
# VDD and VSS staggered; each feed point sits on the centre line of the strap under its bump.
[power]
workload = "test=urgent_workload"
sources.VDD = [
    ["M9", 5.3, 25.0], ["M9", 5.3, 75.0], ["M9", 5.3, 125.0], ["M9", 5.3, 175.0], ["M9", 5.3, 225.0], ["M9", 5.3, 275.0],
    ["M9", 5.3, 325.0], ["M9", 59.3, 25.0], ["M9", 59.3, 75.0], ["M9", 59.3, 125.0], ["M9", 59.3, 175.0], ["M9", 59.3, 225.0],
    ["M9", 59.3, 275.0], ["M9", 59.3, 325.0], ["M9", 113.3, 25.0], ["M9", 113.3, 75.0], ["M9", 113.3, 125.0], ["M9", 113.3, 175.0],
    ["M9", 113.3, 225.0], ["M9", 113.3, 275.0], ["M9", 113.3, 325.0], ["M9", 167.3, 25.0], ["M9", 167.3, 75.0], ["M9", 167.3, 125.0],
    ["M9", 167.3, 175.0], ["M9", 167.3, 225.0], ["M9", 167.3, 275.0], ["M9", 167.3, 325.0], ["M9", 221.3, 25.0], ["M9", 221.3, 75.0],
    ["M9", 221.3, 125.0], ["M9", 221.3, 175.0], ["M9", 221.3, 225.0], ["M9", 221.3, 275.0], ["M9", 221.3, 325.0], ["M9", 275.3, 25.0],
    ["M9", 275.3, 75.0], ["M9", 275.3, 125.0], ["M9", 275.3, 175.0], ["M9", 275.3, 225.0], ["M9", 275.3, 275.0], ["M9", 275.3, 325.0],
]
sources.VSS = [
    ["M9", 24.3, 50.0], ["M9", 24.3, 100.0], ["M9", 24.3, 150.0], ["M9", 24.3, 200.0], ["M9", 24.3, 250.0], ["M9", 24.3, 300.0],
    ["M9", 78.3, 50.0], ["M9", 78.3, 100.0], ["M9", 78.3, 150.0], ["M9", 78.3, 200.0], ["M9", 78.3, 250.0], ["M9", 78.3, 300.0],
    ["M9", 132.3, 50.0], ["M9", 132.3, 100.0], ["M9", 132.3, 150.0], ["M9", 132.3, 200.0], ["M9", 132.3, 250.0], ["M9", 132.3, 300.0],
    ["M9", 186.3, 50.0], ["M9", 186.3, 100.0], ["M9", 186.3, 150.0], ["M9", 186.3, 200.0], ["M9", 186.3, 250.0], ["M9", 186.3, 300.0],
    ["M9", 240.3, 50.0], ["M9", 240.3, 100.0], ["M9", 240.3, 150.0], ["M9", 240.3, 200.0], ["M9", 240.3, 250.0], ["M9", 240.3, 300.0],
    ["M9", 294.3, 50.0], ["M9", 294.3, 100.0], ["M9", 294.3, 150.0], ["M9", 294.3, 200.0], ["M9", 294.3, 250.0], ["M9", 294.3, 300.0],
]

# scan flops and the top's chains 32 to 36 are added in the layout, and the RTL ties those outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the top's chains by placement"

# clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2", "u_status_reset_sync.stage1", "u_status_reset_sync.stage2"]
reason = "rst_n asserts asynchronously and is released through two flops on clk for the fabric and on pclk for STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_status_sync.stage1"]
reason = "the status reset synchronizer's output falls at once as rst_n asserts, and passes two more flops on pclk before the APB block's state machine and clock gate read it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.status_sample"]
reason = "STATUS and the completion of a clk-side access read the status reset synchronizer's output through this one flop at every pclk edge, so that an access waiting as rst_n asserts ends with PSLVERR; it feeds only apb_prdata and apb_pslverr, which the APB requester samples a pclk cycle later, and make reset-crossing holds it to that one bit"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "presetn asserts asynchronously and is released through two flops on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_reset_n", "u_bridge.hreadyout_q", "u_slice*.rst_n"]
reason = "the synchronized fabric reset asserts with rst_n and releases on clk; these registers and the slices take it as a synchronous reset, so a register may settle a cycle late on assertion while the reset is still held"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb.*"]
reason = "the synchronized APB reset asserts with presetn and releases on pclk; the APB block takes it as a synchronous reset, so a register may settle a cycle late on assertion while the reset is still held"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge"]
reason = "four-phase handshake between the APB block on pclk and the configuration bus on clk, each level through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.restart", "u_apb.restart_acknowledge"]
reason = "four-phase handshake by which the configuration bus, after its reset, waits for the APB block to see the reset, each level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_wdata", "u_apb.held_write", "u_apb.held_kind", "u_apb.held_addr"]
reason = "held from the APB access until the acknowledge returns; the configuration bus takes them on the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
reason = "held by the configuration bus from its acknowledge until the request falls; the APB block takes it on the rise of its synchronized acknowledge"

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

# the base's functional constraints with the two-cycle paths from URGENT, as eco/constraints.patch
# adds them to the patched copy
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/artery_xbar/func.sdc"]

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
