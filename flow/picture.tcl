read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc emit {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]
foreach inst [$block getInsts] {
  emit $out [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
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
