set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Supply wires, taps and region outlines would cover the cells, which need
# about 0.25 um a pixel to show at all.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Misc/Regions} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
