# Spare cells of one stage

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# List every spare cell with its master, place, status and the nets on its pins
set out [open $::env(SPARE_LIST) w]
set core [$block getCoreArea]
puts $out [format "core %.4f %.4f %.4f %.4f" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set count 0
set areas [dict create logic 0.0 spare 0.0 block 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
    }
    lassign [$inst getLocation] x y
    puts $out [format "spare %s %s %.4f %.4f %s %s %d %s" [$inst getName] [$master getName] [expr {$x / $dbu}] \
      [expr {$y / $dbu}] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins ,]]
    incr count
  }

  # Count the area of the standard cells inside the core, without fillers, taps and decaps
  if {![$master isBlock] && ![string match {FILLER*} [$master getName]] && ![string match {TAPCELL*} [$master getName]] \
      && ![string match {DECAP*} [$master getName]]} {
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict set areas [expr {[string match spare_* [$inst getName]] ? "spare" : "logic"}] \
      [expr {[dict get $areas [expr {[string match spare_* [$inst getName]] ? "spare" : "logic"}]] + $area}]
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    dict set areas block [expr {[dict get $areas block] + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
dict for {kind area} $areas {
  puts $out [format "area %s %.3f" $kind $area]
}
close $out
puts "spare list: $count spare cells in $::env(STAGE_ODB), written to $::env(SPARE_LIST)"
