set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)

# TARGETS
# A derivative gives its own in the environment; the base's are the defaults.
proc target {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ratio_target [target OUTLINE_RATIO 1.5]             ;# long edge on the spine over the short edge
set ratio_tolerance 0.05
set start_target [target OUTLINE_UTILIZATION 0.46]
set start_tolerance 0.02
set size_target [target OUTLINE_SIZE {156.2 234.3}]     ;# um, width and height of the plan
set size_tolerance 0.05
set srams [target CHECK_SRAMS {fakeram7_64x256 fakeram7_64x21}]

if {![file exists $def]} {
  puts "OUTLINE FAIL: $def is missing"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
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
lassign $size_target width_target height_target
if {abs($width / $width_target - 1.0) > $size_tolerance || abs($height / $height_target - 1.0) > $size_tolerance} {
  lappend faults [format "size is not within %.0f %% of the planned %.1f x %.1f um" [expr {100 * $size_tolerance}] \
    $width_target $height_target]
}
if {[llength $faults]} {
  puts "OUTLINE FAIL: [join $faults {; }] ($text)"
  exit 1
}
puts "OUTLINE PASS: $text"
