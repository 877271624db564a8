source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock_gates.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file mkdir $out/place

set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN FLOPS
# The swapped flops are new instances, so their supply pins are joined again.
scan_swap_flops scan_en
global_connect

# PORT REGISTER REGIONS
# The registers of each spine link are held in a region against the west edge
# beside their own pins. A link's valid or ready switches the enables of the
# whole bank within the slice's 30% of the period, which leaves no time for
# wire to a bank that the placer pulls towards the macro channel.
proc link_region {name ports} {
  set block [ord::get_db_block]
  set members {}
  foreach pin [concat [get_fanin -to $ports -startpoints_only -flat] [get_fanout -from $ports -endpoints_only -flat]] {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash > 0} {
      dict set members [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] 1
    }
  }

  set low [[$block getDieArea] yMax]
  set high 0
  foreach port $ports {
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set area 0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set depth [expr {min(max($area / (0.4 * ($high - $low)), [ord::microns_to_dbu 5]), [ord::microns_to_dbu 25])}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {max($low, [$core yMin])}] \
    [expr {round([$core xMin] + $depth)}] [expr {min($high, [$core yMax])}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "region %s: %d registers, %.1f um deep" $name [dict size $members] [ord::dbu_to_microns [expr {round($depth)}]]]
}

foreach link {noc_rsp noc_req dram_cmd dram_fill dram_wb} {
  link_region $link [get_ports ${link}_*]
}

# Units held in a box of their own (unit_regions), such as the derivative's
# stream stage in the free third of column C.
foreach {name prefix box} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells of $prefix"
}

# FIRST PLACEMENT
# A quick placement by wire length gives the flops the places that the chains
# are ordered by.
set density 0.6
global_placement -skip_io -density $density

# SCAN CHAINS
scan_stitch_by_location 4 scan_in scan_out $out/place/scan_chains.txt $scan_pin_ends

# GATING LEAD
# Routed, a bank gate leads its flops by 65 to 80 ps at the slow corner, the
# gate and one buffer, and by up to 160 ps where the placer spreads a group
# over the slice and the tree needs more levels behind the gate. The
# enables are timed against 70 ps of it from here on.
set gates [clock_gates]
set_gating_lead $gates 70

# GLOBAL PLACEMENT
buffer_ports

# The read data of both columns' middle rows meets in the channel between
# them. With the gated banks, synthesis builds its selection from wide AO332
# cells (1,111 of them, against 631 before), and the placer packed them there
# with a third more pins than before: detailed routing stopped with 1,221
# shorts and spacing faults in the channel. A blockage that lets cells fill 35% of the channel during
# global placement spreads them, and the route then closes. It goes again
# before legalization, which would count the taps under it as faults.
set channels {}
foreach box $channel_blockages {
  set channel [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $channel setMaxDensity 35
  lappend channels $channel
}
global_placement -timing_driven -density $density
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# CLOCK GATES
place_bank_gates $gates

# An SRAM's gate sits beside the macro's clock pin, 4 um out, which leaves
# room for the buffer that the tree stage puts between the gate and the pin.
set count 0
foreach gate $gates {
  if {![drives_macro $gate]} {
    continue
  }
  set pin [lindex [gated_sinks $gate] 0]
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [[$pin getInst] getBBox]
  set master [$gate getMaster]
  set gap [ord::microns_to_dbu 4.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  incr count
}
puts "gates: $count SRAM gates beside their clock pins"

# SPARE CELLS
# A 26 um grid leaves no cell more than about 19 um from a group. The halo is
# the macro placement's 2 um.
place_spares 26 2
global_connect

# REPAIR
# Functional constraints hold scan_en at 0, and a port under case analysis
# keeps all its loads. The enable is freed while the design is repaired, so
# that it gets its buffer tree.
# Setup is repaired 15 ps past zero. Once the clock is propagated, each port
# path loses the tree's 5% derate on its register, and a placement repaired
# to zero left the stream port paths 12 ps short after routing.
set setup_margin 15
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup -setup_margin $setup_margin

# DETAILED PLACEMENT
# Legal places lengthen some wires, so setup is repaired once more on them.
detailed_placement
fix_spares
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# OUTPUT
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $out/place/setup.rpt
report_tns
report_wns
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $out/place/congestion.rpt
