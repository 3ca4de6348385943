read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pitch 50.0
set first 25.0
set pad 20.0

# M9 straps of each supply
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M9"} {
        dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# Bumps sit on a 50 um checkerboard from (25, 25) um. Each feeds every strap of
# its own net along the strap's length under its 20 um pad. A single point at
# the bump's height would crowd a bump's whole current into one strap width,
# which the pad's contact to the strap does not do.
set step 1.6
set points 12
set sources [dict create VDD {} VSS {}]
set half [expr {$pad / 2.0 * $dbu}]
for {set column 0} {$first + $column * $pitch + $pad / 2.0 <= [$die xMax] / double($dbu)} {incr column} {
  for {set row 0} {$first + $row * $pitch + $pad / 2.0 <= [$die yMax] / double($dbu)} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {($first + $column * $pitch) * $dbu}]
    set y [expr {($first + $row * $pitch) * $dbu}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set reach [expr {($points - 1) / 2.0 * $step * $dbu}]
      if {$x1 > $x - $half && $x0 < $x + $half && $y0 <= $y - $reach && $y + $reach <= $y1} {
        for {set point 0} {$point < $points} {incr point} {
          set offset [expr {($point - ($points - 1) / 2.0) * $step}]
          dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y / double($dbu) + $offset}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      utl::error FLW 940 "No $net strap under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
    }
  }
}

set out [open $::env(OUTPUT) w]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
utl::info FLW 941 "Wrote [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points to $::env(OUTPUT)."
