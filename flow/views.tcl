set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)

# parasitics
# A placed database has no wires to extract, so its views take the placement
# estimate. Those views serve early floorplanning only.
if {[info exists ::env(RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/mgc_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/mgc_$corner.spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mgc.lef

  # The writer covers the outline on every layer that holds a shape of the
  # block. The floorplan's routing obstructions, the keep-out and its strips
  # to the north and east die edges on M1 to M4, are cut out of that cover,
  # so that the chip can place the process monitor there and route to it.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend openings [[$box getTechLayer] getName] [list [expr {[$box xMin] - [$die xMin]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  set outline [format "RECT  0 0 %s %s ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

  set file [open $out/mgc.lef]
  set lines [split [read $file] \n]
  close $file
  set cut {}
  set in_obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && [dict exists $openings $layer] && [string trim $line] eq $outline} {
      if {[llength [dict get $openings $layer]] != 1} {
        puts "views: more than one routing obstruction on $layer"
        exit 1
      }
      lassign [lindex [dict get $openings $layer] 0] x0 y0 x1 y1
      set width [$die dx]
      set height [$die dy]
      foreach rectangle [list [list 0 0 $width $y0] [list 0 $y1 $width $height] [list 0 $y0 $x0 $y1] [list $x1 $y0 $width $y1]] {
        lassign $rectangle left bottom right top
        if {$right > $left && $top > $bottom} {
          set text [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}]
          lappend cut "     RECT  [join $text] ;"
        }
      }
      dict unset openings $layer
      continue
    }
    lappend cut $line
  }
  if {[dict size $openings]} {
    puts "views: no outline obstruction on [dict keys $openings] to cut the keep-out from"
    exit 1
  }
  set file [open $out/mgc.lef w]
  puts -nonewline $file [join $cut \n]
  close $file

  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mgc.v
}
