# Reads one level as a sign-off run left it (its database and slow-corner
# parasitics) and reports the worst func setup path and the worst one that is
# not a scan path.
set level $::env(PATHS_LEVEL)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set platform $::env(PLATFORM_DIR)
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}
foreach name [list $database $spef $::env(PATHS_SDC)] {
  if {![file exists $name]} {
    puts "PATHS FAIL: $level: $name is missing"
    exit 1
  }
}

# DESIGN AND LIBRARIES
read_db $database
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(PATHS_SLICE_LIB)]} {
  read_liberty $::env(PATHS_SLICE_LIB)
}

# PARASITICS AND CONSTRAINTS
# As in the flat timing, the parasitics come before the constraints, so that
# the port budgets' reference register is picked on extracted arrivals, and
# again after them.
proc read_parasitics {spef} {
  set channel [open $spef]
  set divider ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} break
  }
  close $channel
  if {$divider ne "/"} {
    puts "PATHS FAIL: $spef has the hierarchy divider '$divider', which this session does not read"
    exit 1
  }
  read_spef $spef
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

# REPORT
source [file join [file dirname [info script]] scan_paths.tcl]
lassign [worst_setup_paths 5000] overall functional

# The worst path that is not a scan path, in full, for the run record.
if {[info exists ::env(PATHS_REPORT)]} {
  set finish [lindex $functional 2]
  set object [get_pins -quiet $finish]
  if {$object eq ""} {
    set object [get_ports $finish]
  }
  report_checks -path_delay max -to $object -format full_clock_expanded -digits 1 > $::env(PATHS_REPORT)
}
set text [format "%s func SS: worst setup path %.1f ps from %s to %s, worst path that is not a scan path %.1f ps from %s to %s" \
  $level {*}$overall {*}$functional]
if {[lindex $functional 0] < 0} {
  puts "PATHS FAIL: $text"
  exit 1
}
puts "PATHS PASS: $text"
