set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# placement only: cells and macros, without rails, straps and nets
save_image -resolution $::env(FLOW_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} -display_option {Tracks/Pref false} \
    $::env(FLOW_IMAGE)
