source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins. The M5 straps come in pairs of
# 0.12 um, and single-track pairs stand between the stream pins
# (pdn_m5_straps and pdn_lane_straps). Offsets count from the core edge at
# 0.54 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {offset pitch count} [concat {*}$pdn_m5_straps] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset -number_of_straps $count
}
lassign $pdn_lane_straps offset spacing pitch count
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The core M5 straps run over the SRAMs and drop onto their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.5 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The single-track straps end at the top of the core under the last M6 strap,
# where their V5 vias lack the M5 enclosure that the kit's rules ask for
# (V5.M5.EN.1, seen twice at sign-off). Those vias come out; each strap keeps
# the vias of every other M6 strap it crosses.
set block [ord::get_db_block]
set top_via_y [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]
set lane_x [ord::microns_to_dbu [expr {[lindex $pdn_lane_straps 0] - 0.956}]]  ;# 1.5 um west of the first strap
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getDX] > [ord::microns_to_dbu 0.05]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M5" && [$sbox xMin] > $lane_x && [$sbox yMin] > $top_via_y} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "pdn: $removed V5 vias taken off the top ends of the single-track straps"

# Where the stream pins cut a single-track strap short, it can start at the
# very edge of its first V5 via, which then lacks the M5 end enclosure
# (V5.M5.EN.1, 11 nm on two opposite sides): seen at sign-off 18 times at
# the south ends of the derivative's straps. Any V5 via that its strap does
# not enclose by 11 nm at both ends comes out.
set enclosure [ord::microns_to_dbu 0.011]
set unenclosed 0
foreach net {VDD VSS} {
  set strap_ends {}
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] <= $lane_x || [$sbox getDX] > [ord::microns_to_dbu 0.05]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          lappend vias $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
        dict lappend strap_ends [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  foreach sbox $vias {
    set enclosed 0
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    foreach ends [expr {[dict exists $strap_ends $x] ? [dict get $strap_ends $x] : {}}] {
      lassign $ends low high
      if {[$sbox yMin] - $low >= $enclosure && $high - [$sbox yMax] >= $enclosure} {
        set enclosed 1
      }
    }
    if {!$enclosed} {
      odb::dbSBox_destroy $sbox
      incr unenclosed
    }
  }
}
puts "pdn: $unenclosed V5 vias taken off where their single-track strap does not enclose them"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUT
write_db $::env(FLOW_DIR)/pdn.odb
write_def $::env(FLOW_DIR)/pdn.def
