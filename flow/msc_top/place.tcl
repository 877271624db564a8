source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. lib scan.tcl]
source [file join $flow_dir .. lib clock_gates.tcl]
source [file join $flow_dir .. lib spares.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/place
file delete -force $reports
file mkdir $reports

# SCAN FLOPS
# The swapped flops are new instances, so their supply pins are joined again.
scan_swap_flops scan_en
global_connect

# PORT STAGE REGIONS
# Registers keep their module path after synthesis and are fenced by name, the
# reset register with the north port stages beside its pin. The
# gates between them have lost it, so each joins the region of the registers
# that it touches, or the gates pile up in a band along the region's edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice([$inst getName]) $inst
  }
}
set spine_x0 [expr {[[$slice(u_slice0) getBBox] xMax] + [um $slice_halo]}]
set spine_x1 [expr {[[$slice(u_slice1) getBBox] xMin] - [um $slice_halo]}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc fence {name patterns y0 y1} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $::spine_x0 $y0 $::spine_x1 $y1
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count registers"
}

fence noc_end {u_req* u_rsp* spine_reset_n*} [expr {[$core yMax] - [um $port_stage_depth]}] [$core yMax]
fence dram_end {u_cmd* u_wb* u_fill*} [$core yMin] [expr {[$core yMin] + [um $port_stage_depth]}]
fence config {u_cfg*} [expr {$middle - [um 15]}] [expr {$middle + [um 15]}]

# Two rounds reach the gates one step away from a register.
for {set round 0} {$round < 2} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_vote_fanout} continue
      foreach other [$net getITerms] {
        set region [[$other getInst] getRegion]
        if {$region ne "NULL"} {
          dict incr votes $region
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend joined $inst $best
    }
  }
  foreach {inst region} $joined {
    $region addInst $inst
  }
  puts "regions: [expr {[llength $joined] / 2}] gates joined in round $round"
}

# INPUT BUFFERS
# Sign-off wants a buffer between each switching input and the logic behind
# it. Repair left 512 inputs without one, most of them stream inputs straight
# into a slice pin and request data straight into a skid stage's muxes.
buffer_ports -inputs
global_connect

# GLOBAL PLACEMENT AND STITCHING
# The top's own chains take scan_in[3:0] and scan_out[3:0]; the other bits pass to the slices.
global_placement -density $place_density
scan_stitch_by_location $top_chains scan_in scan_out $reports/scan_chains.txt
set gates [clock_gates]
set_gating_lead $gates $gate_lead
global_placement -incremental -timing_driven -routability_driven -density $place_density

# CLOCK GATES
place_bank_gates $gates

# SPARE CELLS
# The grid covers the spine, the channels between the stacked slices and the
# port margins. A 28 um pitch leaves no cell more than about 20 um from a
# group.
place_spares 28 [expr {$slice_halo + 1}]
global_connect

# SCAN WIRES
# Where the settings ask for it, each scan wire between a north pin and a far
# slice gets a chain of strong buffers at an even pitch along its Manhattan
# path, down the spine edge first. Repair may size the chain's buffers but
# not take them out or add others, since its nets are kept. Left to repair,
# the wire to u_slice3 took 223 ps through five small buffers.
proc scan_wire_chain {net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set bend [list $x0 $y1]
  set first [expr {abs($y1 - $y0)}]
  set length [expr {$first + abs($x1 - $x0)}]
  set count [expr {int($length / [ord::microns_to_dbu $::scan_wire_pitch])}]
  set added {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1.0)}]
    if {$along <= $first} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $along - $first : $first - $along)}]
      set y $y1
    }
    set buffer [insert_buffer -buffer_cell $::scan_wire_buffer -net [get_nets $net] \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name scan_wire -net_name scan_wire]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend added $inst
    set net [[[$inst findITerm Y] getNet] getName]
  }
  foreach inst $added {
    [[$inst findITerm A] getNet] setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  return $added
}

# The buffers that placement put between a scan pin of a slice and its port,
# walked from the slice's pin.
proc scan_wire_buffers {iterm direction} {
  set buffers {}
  set term $iterm
  while {1} {
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return $buffers
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $term]
    set inst [[lindex $others 0] getInst]
    if {[llength $others] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "scan wires: [$net getName] is not a buffered wire to a port"
    }
    lappend buffers [$inst getName]
    set term [$inst findITerm [expr {$direction eq "in" ? "A" : "Y"}]]
  }
}

if {$scan_wire_pitch > 0} {
  set chained 0
  foreach slice_name $scan_wire_slices {
    foreach iterm [[$block findInst $slice_name] getITerms] {
      if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName] - direction]} continue
      set buffers [scan_wire_buffers $iterm $direction]
      if {[llength $buffers]} {
        remove_buffers {*}$buffers
      }
      set net [$iterm getNet]
      set box [[lindex [$net getBTerms] 0] getBBox]
      set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set slice_xy [lrange [$iterm getAvgXY] 1 2]
      if {$direction eq "in"} {
        set chain [scan_wire_chain [$net getName] $port_xy $slice_xy]
      } else {
        set chain [scan_wire_chain [$net getName] $slice_xy $port_xy]
      }
      incr chained [llength $chain]
    }
  }
  puts "scan wires: $chained buffers at a $scan_wire_pitch um pitch"
  keep_scan_wire_layers
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
fix_spares
repair_setup
detailed_placement

# The spine's long links run on M5 and M7, far below the average wire of the
# placement estimate, so the last repair and the reports use global routes.
# No second repair_design here: on these parasitics it added some 15,000
# buffers that no limit asked for. The route's overflow shows whether the
# spine ends fit.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_setup

# OUTPUT BUFFERS
# Sign-off wants a buffer or pad between each output port that switches and
# the logic behind it. Repair gives one to most outputs, but 151 stream
# outputs ran 10 um straight from the south slices' ft_out pins to their
# ports, and the top's first chain ended on a flop with a functional load.
# Each output still without a buffer here gets one 4 um inside its port, in
# the margin kept for them, and every output's buffer is kept from later
# repair. Buffering every output before placement (2,844 buffers) overflowed
# the route near the scan pins in an earlier trial.
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $middle / double($dbu) ? $y + 4.0 : $y - 4.0}]
  set buffer [insert_buffer -buffer_cell $output_buffer -load_pins [get_ports [$bterm getName]] \
    -location [list $x $y] -buffer_name out_buf -net_name out_net]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "output buffer: [$bterm getName] behind [$inst getName]"
  incr output_buffers
}
puts "output buffers added: $output_buffers"
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.rpt
write_stage place
