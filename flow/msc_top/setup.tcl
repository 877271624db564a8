set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 4
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)

foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(TOP_SLICE_LIB)

# DESIGN
if {$::env(FLOW_PREVIOUS) ne ""} {
  read_db $out/$::env(FLOW_PREVIOUS).odb
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design msc_top
}
read_sdc $::env(TOP_SDC)

# PARASITICS
# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the mesh.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# HELPERS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc pin_shapes {inst pattern} {
  set transform [$inst getTransform]
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}
