# One corner a session, because with several corners loaded the fast model
# takes the slow clock-to-output.
set corner $::env(CORNER)
set out $::env(VIEWS_DIR)

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_spef $out/mgc_$corner.spef
read_sdc $out/func.sdc

write_timing_model -library_name mgc_$corner $out/mgc_$corner.lib

# The model's area is the sum of its cells. The chip's synthesis and floorplan
# need the footprint, so the area is set to that of the die, and the line gets
# the semicolon that the writer leaves off.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $out/mgc_$corner.lib]
set text [read $file]
close $file
if {[regsub {(\n\s*cell\s*\(\s*"?mgc"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[0-9.eE+-]+[ \t]*;?} $text "\\1$area;" text] != 1} {
  puts "views_model: no area line under cell mgc in mgc_$corner.lib"
  exit 1
}

# The supply ports come out as plain input pins. They are left to the LEF and
# the chip's power connection, as in the netlist.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pattern [format {\n\s*pin\("%s"\)\s*\{[^{}]*\}} [$bterm getName]]
  if {[regsub $pattern $text "" text] != 1} {
    puts "views_model: no pin [$bterm getName] in mgc_$corner.lib"
    exit 1
  }
}
set file [open $out/mgc_$corner.lib w]
puts -nonewline $file $text
close $file
puts "views_model: mgc_$corner.lib written, area $area um2"
