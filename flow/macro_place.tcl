set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macros go on the site grid in x and on a 2.16 um grid in y, a whole number of
# rows and of M4 tracks from the die origin, so their pins sit on tracks.
proc place {inst x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set banks [macros_of fakeram_256x128]
set entry_files [macros_of fakeregfile_128x64]
set header_store [macros_of fakeram7_64x256]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# The channel inside a lane pair leaves rows of 14 um between the halos, the
# shortest row that still gets its own taps.
set channel 15.2
set pair_gap 17.28
set row_gap 10.8
set pair_width [expr {2 * $bank_width + $channel}]
set array_height [expr {2 * $bank_height + $row_gap}]

# bank array in the middle rows, a third of the way in from the west
set array_x [expr {round(($core_x + 0.3 * $core_width) / 2.16) * 2.16}]
set array_y [expr {$core_y + ($core_height - $array_height) / 2.0}]

# Lane pair j holds bank j mirrored with its pins east and bank j+4 with its pins
# west, so both face the channel between them. Pairs 0 and 1 form the lower row.
foreach bank $banks {
  regexp {gen_bank\\?\[([0-9]+)} [$bank getName] -> index
  set pair [expr {$index % 4}]
  set x [expr {$array_x + ($pair % 2) * ($pair_width + $pair_gap)}]
  set y [expr {$array_y + ($pair / 2) * ($bank_height + $row_gap)}]
  if {$index < 4} {
    place $bank $x $y MY
  } else {
    place $bank [expr {$x + $bank_width + $channel}] $y R0
  }
}

# The header store and the entry files stand flush against the array's west
# side with their pins west, toward the release logic. Entry file 0 is lowest and
# the header store on top, nearest the request ingress.
set column_gap 2.16
set stack [concat $entry_files $header_store]
set stack_height [expr {$column_gap * ([llength $stack] - 1)}]
foreach macro $stack {
  set stack_height [expr {$stack_height + [[$macro getMaster] getHeight] / double($dbu)}]
}
set y [expr {round(($array_y + ($array_height - $stack_height) / 2.0) / 2.16) * 2.16}]
foreach macro $stack {
  set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
  place $macro [expr {$array_x - $width}] $y R0
  set y [expr {ceil(($y + [[$macro getMaster] getHeight] / double($dbu) + $column_gap) / 2.16) * 2.16}]
}
