set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Supply wires and fillers would cover the cells.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.5 {*}$options $::env(PICTURE_PNG)
