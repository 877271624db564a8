read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set out $::env(FLOW_DIR)

# PATCH
# Gates come in patch order, with their base nets, and each new net with the
# base load pins that move to it.
set gates {}
set loads {}
set fp [open $::env(ECO_PATCH_TSV)]
while {[gets $fp line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    gate {
      lassign $fields - name master kind
      set pins {}
      foreach connection [lrange $fields 4 end] {
        lassign [split $connection =] pin net
        dict set pins $pin $net
      }
      dict set gates $name [dict create master $master kind $kind pins $pins]
    }
    load {
      lassign $fields - net inst pin
      dict lappend loads $net [list $inst $pin]
    }
  }
}
close $fp

# FREE SPARES
# A spare is free while every input is on its group's tie net and its output
# drives nothing.
set free {}
foreach inst [$block getInsts] {
  # Names are spare_gN_<kind><k>, with k a single digit.
  if {![regexp {^spare_g(\d+)_(\w+)\d$} [$inst getName] - group kind]} {
    continue
  }
  set tie spare_g${group}_tie_lo
  set unused 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie} { set unused 0 }
    } elseif {$net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [list $kind [[$inst getMaster] getName]] $inst
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DISTANCE AROUND THE MACROS
# The SRAMs block M1 to M4, where the new wires run, and the tag SRAMs stand
# in an unbroken column beside the config unit. A spare behind that column is
# near as the crow flies and a hundred microns away by wire, so distance is
# counted in steps of one micron through the die with the macros closed.
set step [ord::microns_to_dbu 1]
set die [$block getDieArea]
set columns [expr {[$die dx] / $step + 1}]
set rows [expr {[$die dy] / $step + 1}]
array set closed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $step}]} {$i <= [$box xMax] / $step} {incr i} {
    for {set j [expr {[$box yMin] / $step}]} {$j <= [$box yMax] / $step} {incr j} {
      set closed($i,$j) 1
    }
  }
}

# Steps from the point x y to every open square of the grid.
proc wire_distances {x y} {
  global step columns rows closed
  set start "[expr {$x / $step}],[expr {$y / $step}]"
  if {[info exists closed($start)]} {
    error "spares: the middle of a gate's pins lies on a macro"
  }
  set distance [dict create $start 0]
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach square $front {
      lassign [split $square ,] i j
      set d [expr {[dict get $distance $square] + 1}]
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} continue
        set neighbour $ni,$nj
        if {[info exists closed($neighbour)] || [dict exists $distance $neighbour]} continue
        dict set distance $neighbour $d
        lappend next $neighbour
      }
    }
    set front $next
  }
  return $distance
}

# CHOICE
# Each gate takes the free spare of its type nearest to the middle of the
# pins that it will connect: the drivers of its inputs and the loads of its
# output. A gate that drives other patch gates waits until they have their
# spares, so that their pins count.
set chosen {}
set waiting [dict keys $gates]
while {[llength $waiting]} {
  set progress 0
  foreach name $waiting {
    set gate [dict get $gates $name]
    set output [dict get $gate pins Y]
    set readers {}
    set ready 1
    dict for {other other_gate} $gates {
      if {$other ne $name && $output in [dict values [dict get $other_gate pins]]} {
        lappend readers $other
        if {![dict exists $chosen $other]} {
          set ready 0
        }
      }
    }
    if {!$ready} continue

    set points {}
    dict for {pin net} [dict get $gate pins] {
      if {$pin eq "Y"} continue
      set base_net [$block findNet $net]
      if {$base_net ne "NULL"} {
        set driver [$base_net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend points [iterm_center $driver]
        }
      }
    }
    if {[dict exists $loads $output]} {
      foreach load [dict get $loads $output] {
        lassign $load inst_name pin
        lappend points [iterm_center [[$block findInst $inst_name] findITerm $pin]]
      }
    }
    foreach reader $readers {
      lappend points [inst_center [$block findInst [dict get $chosen $reader spare]]]
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set distances [wire_distances $x $y]

    set key [list [dict get $gate kind] [dict get $gate master]]
    set best ""
    foreach inst [expr {[dict exists $free $key] ? [dict get $free $key] : {}}] {
      lassign [inst_center $inst] sx sy
      set square "[expr {$sx / $step}],[expr {$sy / $step}]"
      if {![dict exists $distances $square]} continue
      set distance [dict get $distances $square]
      if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no free [dict get $gate master] is left for $name"
    }
    dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
    dict set chosen $name [dict create spare [$best getName] x $x y $y distance $best_distance]
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    set progress 1
  }
  if {!$progress} {
    error "spares: the patch gates drive each other in a loop: $waiting"
  }
}

# OUTPUT
# Gates in patch order: gate, spare, its master and place, the middle of the
# gate's pins and the distance between them in um steps around the macros.
set fp [open $out/spares.tsv w]
puts $fp "# gate\tspare\tmaster\tspare_x\tspare_y\tpins_x\tpins_y\tdistance"
foreach name [dict keys $gates] {
  set spare [$block findInst [dict get $chosen $name spare]]
  lassign [inst_center $spare] sx sy
  set line [join [list $name [$spare getName] [[$spare getMaster] getName] \
    {*}[lmap value [list $sx $sy [dict get $chosen $name x] [dict get $chosen $name y]] {format %.3f [ord::dbu_to_microns $value]}] \
    [dict get $chosen $name distance]] "\t"]
  puts $fp $line
  puts "spare: $line"
}
close $fp
