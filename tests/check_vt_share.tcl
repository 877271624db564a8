set platform $::env(PLATFORM_DIR)
set slvt_limit 0.25
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(CHECK_SLICE_LEF)

# SLVT SHARE
# Counted over the logic cells of each level: macros, the slice instances,
# taps and fillers are left out.
set results {}
set failed 0
foreach {level def} $::env(CHECK_DEFS) {
  if {![file exists $def]} {
    puts "SLVT FAIL: $def is missing"
    exit 1
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "SLVT FAIL: $def has no cells"
    exit 1
  }
  set share [expr {double($slvt) / $cells}]
  lappend results [format "%s %d of %d (%.1f %%)" $level $slvt $cells [expr {100 * $share}]]
  if {$share > $slvt_limit} {
    incr failed
  }
}

if {$failed} {
  puts "SLVT FAIL: over [expr {round(100 * $slvt_limit)}] % of cells in $failed levels: [join $results {, }]"
  exit 1
}
puts "SLVT PASS: [join $results {, }]"
