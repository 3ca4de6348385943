set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# process monitor keep-out
set keepout [expr {round(30.0 * $dbu)}]
set keepout_x [expr {[$core xMax] - $keepout}]
set keepout_y [expr {[$core yMax] - $keepout}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set name [$row getName]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

odb::dbBlockage_create $block $keepout_x $keepout_y [$core xMax] [$core yMax]

# The routing blockage runs on to the die corner, so that no wire on M1 to M4
# passes between the keep-out and the die edge.
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y [$die xMax] [$die yMax]
}

# pins
proc bterm_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the pins evenly from low to high (um) along one edge, alternating the
# layers and snapping each pin to a track of its layer.
proc place_edge {edge names low high layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set position [expr {$low + ($index + 0.5) * $step}]
    if {$edge == "south"} {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }
    set position [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $position]
        set size [list [expr {8 * $width}] $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size [list [expr {8 * $width}] $width]
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu)}]]
        set size [list $width [expr {8 * $width}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2.0}]
set east_top [expr {$keepout_y / double($dbu) - 2.0}]

# west edge: request stream above the clock, egress stream below it
place_edge west [bterm_names {req_*}] [expr {$middle + 2.0}] [expr {$die_height - 2.0}] {M4 M6}
place_edge west [bterm_names {clk rst_n}] [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4 M6}
place_edge west [bterm_names {egr_*}] 2.0 [expr {$middle - 2.0}] {M4 M6}

# east edge below the keep-out: one band a channel, channel 0 to the south
set band [expr {($east_top - 2.0) / 4.0}]
for {set channel 0} {$channel < 4} {incr channel} {
  set low [expr {2.0 + $channel * $band}]
  place_edge east [bterm_names [list lkp${channel}_* rsp${channel}_*]] $low [expr {$low + $band}] {M4 M6}
}

# south edge: apb to the west, tap and scan to the east
place_edge south [bterm_names {p* irq}] 2.0 [expr {$die_width / 2.0 - 2.0}] {M5}
place_edge south [bterm_names {tck trst_n tms tdi tdo scan_*}] [expr {$die_width / 2.0 + 2.0}] [expr {$die_width - 2.0}] {M5}
