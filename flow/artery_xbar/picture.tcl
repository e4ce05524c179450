set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $::env(FLOW_BLOCK_LEF)
read_def $::env(FLOW_DEF)

# cells and slices, with the wiring and the supply straps left out
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
