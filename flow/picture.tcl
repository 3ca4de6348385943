read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc emit {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]
# cells that an ECO added, by name pattern
set new_patterns [expr {[info exists ::env(NEW_CELLS)] ? $::env(NEW_CELLS) : {}}]
# filler and decap cells would cover every free site of a routed layout
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  foreach pattern $new_patterns {
    if {[string match $pattern [$inst getName]]} {
      set kind new
    }
  }
  emit $out $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  emit $out keepout [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    emit $out pin [$pin getBBox]
  }
}
close $out
