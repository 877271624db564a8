read_db $::env(FLOW_DIR)/connect.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(FLOW_DIR)
file delete -force $out/splice
file mkdir $out/splice

# NEW WIRES
# The connected database, which is the base's with the patch connected,
# takes each changed net's whole wire from the scratch route, path by path.
# A net that only gained pins kept its wire into the scratch route, where
# the router added the branches, so its old wire here gives way.
set fp [open $out/route/wires.txt]
set spliced 0
while {[gets $fp line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      set junctions {}
    }
    path {
      lassign $fields - layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $fields - junction layer type
      $encoder newPath [dict get $junctions $junction] $type
    }
    short {
      lassign $fields - junction layer type
      $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
    }
    point {
      lassign $fields - x y junction
      dict set junctions $junction [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $fields - x y extension junction
      dict set junctions $junction [$encoder addPoint $x $y $extension]
    }
    via {
      lassign $fields - name junction
      dict set junctions $junction [$encoder addVia [$block findVia $name]]
    }
    tech_via {
      lassign $fields - name junction
      dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 4]
    }
    end {
      $encoder end
      incr spliced
    }
  }
}
close $fp
puts "splice: wires of $spliced nets taken over"

# CHECKS
# Opens, shorts and rule violations anywhere in the layout stop the stage.
set wiring_faults [check_wiring -verbose]
check_placement -report_file_name $out/splice/placement.rpt
detailed_route -check_only -output_drc $out/splice/drc.rpt
set fp [open $out/splice/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $fp]]
close $fp
puts "splice: $wiring_faults wiring faults, $violations rule violations"
if {$wiring_faults || $violations} {
  error "splice: the spliced layout has $wiring_faults wiring faults and $violations rule violations"
}

write_db $out/splice.odb
