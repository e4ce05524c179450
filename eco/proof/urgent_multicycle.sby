# Unbounded proof of the two-cycle paths from URGENT (eco/proof/urgent_multicycle_miter.sv).
# make eco-urgent-proof copies the revision's RTL beside this file and runs it.
[options]
mode prove

[engines]
abc pdr

[script]
# the arbiter's own concurrent assertion is a check, not function, and the reader takes no SVA
read_slang --ignore-assertions --top class_arbiter class_arbiter.v
read -formal sync_2ff.v config_bus.v config_bus_seen.v urgent_multicycle_miter.sv
prep -top urgent_multicycle_miter

[files]
sync_2ff.v
config_bus.v
config_bus_seen.v
class_arbiter.v
urgent_multicycle_miter.sv
