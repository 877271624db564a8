set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)

set ratio_target 1.5       ;# long edge on the spine over the short edge
set ratio_tolerance 0.05
set start_target 0.46
set start_tolerance 0.02

if {![file exists $def]} {
  puts "OUTLINE FAIL: $def is missing"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_def $def
set block [ord::get_db_block]

# OUTLINE
# The spine edge is west in the master view, so the ratio is height over width.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set ratio [expr {$height / $width}]

# STARTING UTILIZATION
# Every cell of the netlist and every macro, over the core. Taps and fillers
# belong to the floorplan, not to the design.
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]

set text [format "slice %.2f x %.2f um, ratio 1:%.3f, %d cells and macros at %.1f %% of the core" \
  $width $height $ratio $cells [expr {100 * $utilization}]]
set faults {}
if {abs($ratio / $ratio_target - 1.0) > $ratio_tolerance} {
  lappend faults [format "ratio 1:%.3f is not within %.0f %% of 1:%.1f" $ratio [expr {100 * $ratio_tolerance}] $ratio_target]
}
if {abs($utilization - $start_target) > $start_tolerance} {
  lappend faults [format "utilization %.1f %% is not %.0f +/- %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
}
if {[llength $faults]} {
  puts "OUTLINE FAIL: [join $faults {; }] ($text)"
  exit 1
}
puts "OUTLINE PASS: $text"
