set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# placed cells and macros, without the supply mesh
set hidden {}
foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE)
