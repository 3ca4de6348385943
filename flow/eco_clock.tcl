source [file dirname [info script]]/eco_common.tcl

report_corners "routed"
remove_fillers
snapshot

# dummy loads among the registers
# The tree builder's CKINVDC dummy loads (8 to 12 fF) were grouped with the
# registers behind leaf drivers, where they set run 18's worst clock-pin slew.
# They drive nothing, so those on a net with register clock pins are removed.
set removed 0
foreach instance [$block getInsts] {
  if {![string match CKINVDC* [[$instance getMaster] getName]]} {
    continue
  }
  set input [$instance findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach term [$net getITerms] {
    if {[is_clock_sink [[$term getInst] getMaster]]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  set output [[$instance findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    utl::error FLW 973 "Dummy load [$instance getName] drives [llength [$output getITerms]] pins."
  }
  odb::dbInst_destroy $instance
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
}
utl::info FLW 974 "$removed dummy loads removed from register clock nets."

# leaf drivers a size up
# The clock-pin limit is 60 ps at the typical corner. Run 18's worst clock pin
# read 108.3 ps at SS against 86.6 ps at TT, because its slew came mostly from
# wire, so a driver whose registers see more than 66 ps at SS is upsized one
# step at a time.
set clock_slew_limit 66
set buffer_ladder {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set gate_ladder {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R
  ICGx8DC_ASAP7_75t_R}
set upsized 0
for {set round 1} {$round <= 6} {incr round} {
  set nets [slow_clock_nets $clock_slew_limit]
  if {![llength $nets]} {
    break
  }
  set changed 0
  foreach net $nets {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getMaster] getName]
    set ladder [expr {[string match ICG* $name] ? $gate_ladder : $buffer_ladder}]
    set index [lsearch -exact $ladder $name]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      utl::warn FLW 975 "Clock driver [$driver getName] ($name) has no larger size."
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
    incr changed
  }
  incr upsized $changed
  utl::info FLW 976 "Round $round: [llength $nets] clock nets over $clock_slew_limit ps, $changed drivers upsized."
  if {!$changed} {
    break
  }
}

# A driver at the largest size whose registers lie too far apart gets a copy,
# with the same inputs, for the half of its registers along the longer side.
set copies 0
foreach net [slow_clock_nets $clock_slew_limit] {
  set driver NULL
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} {
    continue
  }
  set name [[[$driver getInst] getMaster] getName]
  if {$name ni [list [lindex $buffer_ladder end] [lindex $gate_ladder end]]} {
    continue
  }
  set points [lmap term $loads {[[$term getInst] getBBox] xMin}]
  set width [expr {[tcl::mathfunc::max {*}$points] - [tcl::mathfunc::min {*}$points]}]
  set rows [lmap term $loads {[[$term getInst] getBBox] yMin}]
  set height [expr {[tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows]}]
  set axis [expr {$width >= $height ? "xMin" : "yMin"}]
  set sorted [lsort -integer -index 1 [lmap term $loads {list $term [[[$term getInst] getBBox] $axis]}]]
  set half [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 0}]
  set original [$driver getInst]
  set name "[$original getName]_split"
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  foreach term [$original getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  set sum_x 0
  set sum_y 0
  foreach term $half {
    $term disconnect
    $term connect $output
    set box [[$term getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $copy setLocation [expr {$sum_x / [llength $half] - [[$copy getMaster] getWidth] / 2}] \
    [expr {$sum_y / [llength $half] - [[$copy getMaster] getHeight] / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 969 "[$original getName] split: [llength $half] of its [llength $loads] registers to $name."
  incr copies
}
utl::info FLW 977 "[llength [slow_clock_nets $clock_slew_limit]] clock nets still over $clock_slew_limit ps after $upsized upsizes and $copies copies."
report_corners "clock drivers"

lassign [clear_changed] moved changed cleared
utl::info FLW 968 "Clock drivers: $moved cells new or moved, $changed nets changed, $cleared routed nets cleared."
# An incremental global route left a moved clock gate's enable pin off its net's
# stored route, which the next session's repair then stopped on (RSZ-0074), so
# every net is routed globally again before the database is written.
global_route -congestion_report_file $::env(REPORT_DIR)/5_5_eco_clock_congestion.rpt
write_db $::env(OUTPUT)
