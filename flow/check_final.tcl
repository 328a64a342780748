source [file dirname [info script]]/slvt_share.tcl
set final_dir $::env(FLOW_FINAL)
set misses 0

proc check {ok message} {
  global misses
  if {$ok} {
    puts "check_final: pass  $message"
  } else {
    puts "check_final: MISS  $message"
    incr misses
  }
}

read_db $final_dir/final.odb
set block [ord::get_db_block]

# utilization of the core by logic, taps and macros, without fill
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "check_final: utilization %.1f%% of the core (53%% at the floorplan)" $utilization]

# Vt mix
lassign [slvt_share] slvt total
check [expr {$total > 0 && $slvt <= 0.25 * $total}] \
  [format "SLVT %d of %d cells (%.1f%%, 25%% at most)" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}]]

# outline
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
check [expr {abs($die_width - 1.5 * $die_height) <= 0.054}] \
  [format "outline %.3f by %.3f um, aspect %.4f (1.5 to one site, long side east-west)" \
  $die_width $die_height [expr {$die_width / $die_height}]]

puts "check_final: $misses misses"
if {$misses > 0} {
  exit 1
}
