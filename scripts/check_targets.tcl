# ============================================================================
# check_targets.tcl : Vt mix of one level's final layout
# ============================================================================

set design $::env(TARGET_DESIGN)
set def    $::env(TARGET_DEF)
set slvt_limit 25.0

if {![file readable $def]} {
  puts "FAIL $design: $def is missing"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : ""}] {
  read_lef $lef
}
read_def $def

# ----------------------------------------------------------------------------
# Instances by Vt
# ----------------------------------------------------------------------------

# Only the level's own cells count. Taps, fill and decap carry no signal and
# take the implant of their neighbours, and a tile instance counts at its own
# level.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$}  { dict incr counts SLVT }
    {_L$}   { dict incr counts LVT }
    {_R$}   { dict incr counts RVT }
    default { lappend unknown [$master getName] }
  }
}

if {[llength $unknown]} {
  puts "FAIL $design: cells of no known Vt: [lsort -unique $unknown]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL $design: $def holds no cells"
  exit 1
}

dict for {flavour count} $counts {
  puts [format "%-8s  %-4s  %6d  %5.1f %%" $design $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $slvt_limit} {
  puts [format "FAIL %s: SLVT is %.1f %% of %d cells, above %.0f %%" $design $share $total $slvt_limit]
  exit 1
}
puts [format "PASS %s: SLVT is %.1f %% of %d cells, at most %.0f %%" $design $share $total $slvt_limit]
