set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)
file delete -force $out/route
file mkdir $out/route

# SCRATCH DESIGN
# The router moves wires of routed nets to make way, whatever their status,
# and takes up every net with wire above its top layer. So the changed nets
# are routed in a design of its own, read from the connected DEF, in which
# every other net's wire has become special wiring that no step may touch.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_def $out/connect.def
set block [ord::get_db_block]

set fp [open $out/connect/changed_nets.txt]
set changed [split [string trim [read $fp]] \n]
close $fp

# HELD NETS
# Each shape of the wire becomes a special box in place, the clock nets
# first, and the wire is dropped. Special wiring is only an obstacle to the
# router. A net with a non-default rule loses the rule with its wire, so its
# boxes grow by the rule's extra spacing, and new wires keep that spacing.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net FIXED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set grow 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
      }
      set box [$shape getBox]
      odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set clocks {}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    lappend clocks $net
  } else {
    lappend others $net
  }
}
set shapes 0
foreach net [concat $clocks $others] {
  incr shapes [hold_net $net]
}
puts "scratch: [llength $clocks] clock nets and [llength $others] other nets held, $shapes shapes"

# ROUTE
# M5, M6 and their vias belong to the feedthrough lanes and the top's straps,
# so the new wires stay on M2 to M4.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -guide_file $out/route/guides.txt -congestion_report_file $out/route/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $out/route/drc.rpt -verbose 1 -no_timing
check_antennas -report_file $out/route/antenna.rpt

# VIOLATIONS OF THE NEW WIRES
# The grown clock boxes overlap the spacing of their old neighbours, which
# the router counts among its violations. Only those of a changed net count
# here, and the spliced layout is checked whole in the next stage.
set fp [open $out/route/drc.rpt]
set own 0
while {[gets $fp line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
    foreach source [split [string trim $sources]] {
      if {[string range $source 0 3] eq "net:" && [string range $source 4 end] in $changed} {
        incr own
        break
      }
    }
  }
}
close $fp
puts "scratch: $own violations at the changed nets"
if {$own} {
  error "scratch: the new wires leave $own violations, see $out/route/drc.rpt"
}

# WIRES
# Each changed net's new wire is written out path by path, in the order of
# the database's own encoding, for the connected database to take over.
# Junction ids are the decoder's and are mapped anew where they are read.
set opcodes {0 path 1 junction 2 short 3 virtual 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm 10 bterm 11 rule 12 end}
set fp [open $out/route/wires.txt w]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  puts $fp "net $name"
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [dict get $opcodes [$decoder next]]
    switch $opcode {
      path {
        puts $fp "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      junction - short {
        puts $fp "$opcode [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      point {
        puts $fp "point [$decoder getPoint] [$decoder getJunctionId]"
      }
      point_ext {
        puts $fp "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
      }
      via {
        puts $fp "via [[$decoder getVia] getName] [$decoder getJunctionId]"
      }
      tech_via {
        puts $fp "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]"
      }
      rect {
        puts $fp "rect [$decoder getRect]"
      }
      iterm - bterm {
      }
      end {
        break
      }
      default {
        error "scratch: $name has a $opcode in its wire, which the stage does not carry over"
      }
    }
  }
  puts $fp "end"
}
close $fp
