read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file delete -force $out/connect
file mkdir $out/connect

# EDITS
# New nets first, then each pin to its new net. Spares and their tie nets are
# dont_touch, which stops a connection, so the flag is lifted for the edit
# and set again after it.
set changed {}
set losing {}
set fp [open $::env(ECO_EDITS)]
while {[gets $fp line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
      dict set changed [$net getName] 1
    }
    connect {
      lassign $fields - inst_name pin old_name new_name
      set inst [$block findInst $inst_name]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {($old eq "NULL" && $old_name ne "-") || ($old ne "NULL" && [$old getName] ne $old_name)} {
        error "connect: $inst_name/$pin is not on $old_name"
      }
      set new [$block findNet $new_name]
      set held {}
      foreach object [list $inst $old $new] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      $iterm disconnect
      $iterm connect $new
      foreach object $held {
        $object setDoNotTouch 1
      }
      if {$old ne "NULL"} {
        dict set changed $old_name 1
        dict set losing $old_name 1
      }
      dict set changed $new_name 1
    }
  }
}
close $fp

# UNROUTE
# A net that lost a pin loses its wires, which still reach that pin. A net
# that only gained pins keeps them, and the router adds the branches.
foreach name [dict keys $losing] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set fp [open $out/connect/changed_nets.txt w]
puts $fp [join [lsort [dict keys $changed]] \n]
close $fp
puts "connect: [dict size $changed] nets changed"

write_db $out/connect.odb
write_def $out/connect.def
