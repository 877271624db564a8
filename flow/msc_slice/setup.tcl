set_thread_count 8

# SETTINGS
# A speed grade or a derivative reads its own settings after these defaults.
set design_name msc_slice
set sram_masters {fakeram7_64x256 fakeram7_64x21}
set channel_blockages {{73 60 97 175}} ;# um, held to 35% of cells in global placement
set scan_pin_ends 0                 ;# chains start and end on the flops nearest their pins
set unit_regions {}                 ;# name, instance prefix and box in um of units held in place
set slvt_setup_repair 0             ;# SLVT for setup repair of failing paths

# Supply straps on M5, offsets from the core edge. The regular pairs end over
# column B, one more pair at 134.12 um feeds the west side of the lane, and
# two more cross the tag stack, where one pair over each tag SRAM showed 1.5
# to 1.6% of static drop at sign-off. The stream pin span (134.50 to 155.39
# um) may carry no M5 strap over a pin column, so single-track straps stand on
# the free M5 tracks between the columns, VDD and VSS one pin pair apart,
# every 36 pairs. Without them the lane's rails ran 21 um from the pair at
# 134.12 um, and the stream stage showed 4.2% of drop at its east end.
set pdn_m5_straps {{0.3 5.4 25} {133.58 5.4 1} {32.56 1.4 2}}  ;# offset, pitch, count of 0.12 um pairs
set pdn_lane_straps {136.956 0.120 5.184 4}    ;# offset, spacing, pitch, count of single-track pairs
set eco_hold_margin 0               ;# ps, hold that the last repair keeps in hand
set eco_constraints_on_wires 0      ;# read the constraints again on the routed wires
set repair_area_per_period {}       ;# % of cell area that repair may spend on 1% of period; empty: the tool's own
set port_buffer_sizes {}            ;# {um master ...}: a port buffer that drives this far gets at least this master
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow fast}
if {[info exists ::env(SLICE_CORNERS)]} {
  set corners $::env(SLICE_CORNERS)
}

# LIBRARIES
# The SRAM views are typical only, so every corner reads the same file and the
# constraints derate those instances.
set corner_tag {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_PREVIOUS)] && $::env(FLOW_PREVIOUS) ne ""} {
  read_db $::env(FLOW_DIR)/$::env(FLOW_PREVIOUS).odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_name
}

set sdc constraints/msc_slice.func.sdc
if {[info exists ::env(SLICE_SDC)]} {
  set sdc $::env(SLICE_SDC)
}

# Behind the clock tree the port budgets count from the mean clock arrival
# at the registers, which the constraints find only with this flag set.
set ::clock_tree_built [expr {[info exists ::env(FLOW_PREVIOUS)] && $::env(FLOW_PREVIOUS) ni {"" floorplan pdn place}}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# CELL CHOICE
# SLVT cells are left to synthesis, which keeps their share under the limit.
# Of the clock gates only the RTL's own cell may be used. The spare flops
# are the only plain DFFHQN cells and stay LVT, so that repair's Vt swap
# does not give them the RVT twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R}
set_dont_use $dont_use_cells
unset_dont_use ICGx2_ASAP7_75t_L

source [file join [file dirname [info script]] .. lib repair.tcl]

# PRICE OF SPEED
# Where the settings name one, the repairs may spend that much cell area on
# each percent of the period, through a procedure in the layout hooks.
if {$repair_area_per_period ne ""} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "repair price: no layout hooks are given (FLOW_HOOKS)"
  }
  source $::env(FLOW_HOOKS)
  set_repair_price $repair_area_per_period
}

# SLACK BY CORNER
proc report_corner_slacks {corners} {
  foreach corner $corners {
    puts [format "slack %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# PORT BUFFERS
# Every port that switches keeps a buffer of its own. Setup repair on global
# routes once took out the buffers of four ft_in_data ports, so the cell on
# each port net is left alone from the clock tree on.
# A buffer left in place can no longer be sized. Where the settings give
# port_buffer_sizes, a buffer that drives a long wire first gets at least the
# master given for that length (the span of the pins of the net it drives).
proc size_port_buffer {inst} {
  if {![llength $::port_buffer_sizes] || [$inst isDoNotTouch] || [string match INV* [[$inst getMaster] getName]]} {
    return
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set area [[$inst getMaster] getWidth]
  foreach {length name} $::port_buffer_sizes {
    if {$span >= $length} {
      set master [[ord::get_db] findMaster $name]
      if {[$master getWidth] > $area} {
        $inst swapMaster $master
        incr ::port_buffers_sized
      }
      break
    }
  }
}

proc keep_port_buffers {} {
  set ::port_buffers_sized 0
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      size_port_buffer $inst
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept: $kept[expr {[llength $::port_buffer_sizes] ? ", $::port_buffers_sized sized for their wires" : ""}]"
}

# FILL
# Each gap takes the widest cell of the list that fits, so the decaps and the
# wide fillers go in first and the narrow fillers close what is left. Fill
# goes in ahead of detailed routing, so that the router sees the decaps'
# M1 shapes.
set fill_cells [concat [lmap width {10 6 4 2 1} {string cat DECAPx$width _ASAP7_75t_R}] \
  {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
