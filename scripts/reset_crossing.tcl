yosys -import

set rtl $::env(RESET_CROSSING_RTL)
set work $::env(RESET_CROSSING_WORK)

# the kit's clock gate as a black box, so that its enable stays a pin of its own
set cell [open $work/clock_gate_cell.v w]
puts $cell "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule"
close $cell

read_slang -j 4 -I $rtl --empty-blackboxes --keep-hierarchy --top artery_xbar $work/clock_gate_cell.v \
  {*}[lsort [glob $rtl/lib/*.v $rtl/macros/*.v $rtl/slice/*.v $rtl/top/*.v]]
hierarchy -top artery_xbar
setattr -set synchronizer 1 {reset_sync*/t:*} {sync_2ff*/t:*}
flatten

# functional mode
connect -set test_mode 1'b0
connect -set scan_en 1'b0
opt_expr
opt_clean

# logic to single-bit gates, registers kept whole under their names
simplemap {t:$*dff*} %n
opt_clean
write_json $work/netlist.json
