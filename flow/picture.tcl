# ==============================================================================
# picture.tcl              Layout picture of a stage's DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells, so only signals, cells and blockages are drawn
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
