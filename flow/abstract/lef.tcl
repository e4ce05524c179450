source $::env(FLOW_ROOT)/flow/common/load.tcl

# the partition owns M1 to M5 over its whole outline, placed or routed, so the
# abstract blocks those layers even where a placed database has no wires yet
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
