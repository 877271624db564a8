set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# CHANGED NETS
# The picture holds no highlights without a window, so every other net
# loses its wires in this session and only the changed nets are drawn.
set fp [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $fp]] \n]
close $fp
foreach net [$block getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# AREA
# The box around every pin of the changed nets, with a margin of 3 um.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [ord::microns_to_dbu 3]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  ord::dbu_to_microns $value
}]
puts "picture: area $area um"

# Cell pins and M1 would hide the new wires at this scale.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* {Shape Types/Pins} Misc/Regions Layers/M1} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 1400 {*}$options $::env(PICTURE_PNG)
