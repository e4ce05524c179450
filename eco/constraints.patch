diff -ru a/constraints/artery_xbar/func.sdc b/constraints/artery_xbar/func.sdc
--- a/constraints/artery_xbar/func.sdc
+++ b/constraints/artery_xbar/func.sdc
@@ -107,3 +107,28 @@
 set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 # crossing into pclk: hold has no meaning between asynchronous clocks
 set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
+
+# urgent-port revision
+# The paths from the URGENT flops get two fabric cycles. Every write of URGENT also sets
+# urgent_settle, which holds the override off in the first cycle of the new value, so no
+# register loads a value that depends on URGENT before the second edge. The read-back
+# register is loaded twice more before the acknowledge. Checks behind it: in the project's
+# bench, tb/urgent_load_monitor.sv records the cycles in which the configuration bus loads
+# URGENT, and the model holds the override off in the cycle after each load and on from the
+# next; run urgent_settle_cycle then fails on urgent_settle never set or set a cycle late
+# (make eco-settle-mutants). The proof that the revision equals a copy whose readers see an
+# arbitrary URGENT in the cycle after each load is make eco-urgent-proof, which passes
+# (runs/urgent_multicycle.rst). The RTL assertion urgent_settled in the class arbiter fails
+# on an override in that cycle. The flops exist only in the revision, and an empty list
+# would set the exceptions on every path.
+set urgent_flops [get_cells -quiet {u_config.urgent[*}]
+if {[llength $urgent_flops] > 0} {
+    # two cycles from URGENT to every register it reaches
+    set_multicycle_path 2 -setup -from $urgent_flops
+    # hold still checked against the launch edge
+    set_multicycle_path 1 -hold -from $urgent_flops
+    # the flops' own hold loop keeps one cycle
+    set_multicycle_path 1 -setup -from $urgent_flops -to $urgent_flops
+    # its hold check at the usual edge
+    set_multicycle_path 0 -hold -from $urgent_flops -to $urgent_flops
+}
