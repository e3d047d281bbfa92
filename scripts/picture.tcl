# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw cells, macros and pins without the supply grid
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
