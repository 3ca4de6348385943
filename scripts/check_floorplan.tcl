set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Fill and decap cells fill the rows after routing and are no part of the
# instance area that utilization counts.
proc instance_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# follow a net back through buffers, inverters and clock gates to its port
proc source_port {net} {
  while {$net != "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# utilization of the frozen instance area in the floorplanned core
set keepout 30.0
set frozen_area [expr {[info exists ::env(MGC_INSTANCE_AREA)] ? $::env(MGC_INSTANCE_AREA) : 0.0}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout * $keepout}]
set utilization [expr {100.0 * $frozen_area / $free}]
check {abs($utilization - 53.0) <= 1.0} \
  [format "frozen instance area %.1f um2 fills %.2f%% of the core, 53%% +- 1" $frozen_area $utilization]
puts [format "info  utilization %.2f%% at the floorplan, synthesized netlist" \
  [expr {100.0 * [instance_area $block] / $free}]]
odb::dbDatabase_destroy $floorplan_db

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout * $keepout}]
set placed_utilization [expr {100.0 * [instance_area $block] / $free}]
if {[info exists ::env(FINAL)] && $::env(FINAL)} {
  check {abs($placed_utilization - 53.0) <= 1.0} \
    [format "utilization %.2f%% in the final layout, 53%% +- 1" $placed_utilization]
} else {
  puts [format "info  utilization %.2f%% placed, with taps, scan and repair buffers" $placed_utilization]
}

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
check {abs($aspect - 1.6) <= 0.01} [format "outline %.3f x %.3f um, height over width %.4f, 1.6 +- 0.01" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# keep-out at the core's northeast corner
set x0 [expr {[$core xMax] - round($keepout * $dbu)}]
set y0 [expr {[$core yMax] - round($keepout * $dbu)}]
set x1 [$core xMax]
set y1 [$core yMax]
set rows 0
foreach row [$block getRows] {
  incr rows [overlaps [$row getBBox] $x0 $y0 $x1 $y1]
}
check {$rows == 0} "keep-out holds no row ($rows)"
set cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend cells [$inst getName]
  }
}
check {[llength $cells] == 0} "keep-out holds no cell ([llength $cells]) [lrange $cells 0 4]"
set low_layers {M1 M2 M3 M4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via == "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      if {[llength [lsearch -all -inline -regexp $layers {^M[1-4]$}]] > 0 && [overlaps $wire $x0 $y0 $x1 $y1]} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch -exact $low_layers [[$box getTechLayer] getName]] >= 0 && [overlaps $box $x0 $y0 $x1 $y1]} {
        incr shapes
      }
    }
  }
}
check {$shapes == 0} "keep-out holds no M1 to M4 supply wire or pin ($shapes)"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
check {[llength [lsort -unique $blocked]] == 4} "keep-out is blocked for routing on [lsort -unique $blocked]"

# pin sides and layers
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {[$box xMin] == [$die xMin] && ($layer == "M4" || $layer == "M6")}]
  set east [expr {[$box xMax] == [$die xMax] && ($layer == "M4" || $layer == "M6")}]
  set south [expr {[$box yMin] == [$die yMin] && $layer == "M5"}]
  switch -glob $name {
    req_* {set good [expr {$west && $y > $middle}]}
    egr_* {set good [expr {$west && $y < $middle}]}
    clk - rst_n {set good [expr {$west && abs($y - $middle) < 2 * $dbu}]}
    lkp* - rsp* {set good [expr {$east && [$box yMax] <= $y0}]}
    tck - trst_n - tms - tdi - tdo - scan_* {set good [expr {$south && $x > $center}]}
    p* - irq {set good [expr {$south && $x < $center}]}
    default {set good 0}
  }
  if {!$good} {
    lappend misplaced "$name ($layer at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}])"
  }
}
check {[llength $misplaced] == 0} "$signal_pins pins on their edges and layers, misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# macros
set orientations {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend orientations "[$inst getName] [$inst getOrient]"
    }
  }
}
check {$macros == 13 && [llength $orientations] == 0} "$macros macros, all R0 or MY [lrange $orientations 0 4]"

# scan flops: every clk and pclk flop but the reset synchronizers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set reset_stages {}
foreach port {rst_n presetn} {
  foreach iterm [loads_through_buffers [[$block findBTerm $port] getNet]] {
    if {[[$iterm getMTerm] getName] == "D"} {
      lappend reset_stages [$iterm getInst]
    }
  }
}
foreach flop $reset_stages {
  foreach iterm [loads_through_buffers [[$flop findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] == "D"} {
      lappend reset_stages [$iterm getInst]
    }
  }
}
set plain {}
set scan 0
set scan_enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] != "scan_en"} {
      incr scan_enable_faults
    }
    continue
  }
  if {![string match DFFHQN* $master] || [lsearch -exact $reset_stages $inst] >= 0} {
    continue
  }
  if {[lsearch -exact {clk pclk} [source_port [[$inst findITerm CLK] getNet]]] >= 0} {
    lappend plain [$inst getName]
  }
}
puts "info  [llength $reset_stages] reset synchronizer flops are not scanned"
check {[llength $plain] == 0 && $scan > 0} "$scan scan flops, [llength $plain] clk or pclk flops left unscanned [lrange $plain 0 4]"
check {$scan_enable_faults == 0} "every scan enable comes from scan_en ($scan_enable_faults faults)"

# routing layers: signals M2 to M7 in the settings, M8 and M9 for supplies only
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
check {[regexp -line {^export MIN_ROUTING_LAYER = M2$} $settings] && [regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings]} \
  "signal routing from M2 to M7 in the flow settings"
set top_signal 0
set top_supply 0
foreach net [$block getNets] {
  set supply [expr {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [lsearch -exact {M8 M9} [[$wire getTechLayer] getName]] >= 0} {
        if {$supply} {
          incr top_supply
        } else {
          incr top_signal
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch -exact {M8 M9} [[$box getTechLayer] getName]] >= 0 && [lsearch -exact {POWER GROUND} [[$bterm getNet] getSigType]] < 0} {
        incr top_signal
      }
    }
  }
}
check {$top_supply > 0 && $top_signal == 0} "M8 and M9 carry $top_supply supply shapes and $top_signal signal shapes"

# threshold voltage mix of the placed standard cells
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($standard, 1)}]
check {$standard > 0 && $slvt_share <= 35.0} [format "SLVT %d of %d standard cells, %.1f%%, at most 35%%" $slvt $standard $slvt_share]

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
