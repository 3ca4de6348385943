foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# constraints: every object named must exist, every endpoint must be timed
read_sdc $::env(MODE_SDC)
check_setup -verbose

# macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 920 "Macro $name lies outside the core."
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    utl::warn FLW 921 "Macro $name is off the placement grid."
    incr failures
  }
  if {[lsearch -exact {R0 MY} [$macro getOrient]] < 0} {
    utl::warn FLW 922 "Macro $name has orientation [$macro getOrient]."
    incr failures
  }
  if {![$macro isFixed]} {
    utl::warn FLW 923 "Macro $name is not fixed."
    incr failures
  }
  foreach other $macros {
    if {$other == $macro || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 924 "Macros $name and [$other getName] overlap."
      incr failures
    }
  }
}
utl::info FLW 929 "Checked [llength $macros] macros."

# supplies: every supply pin on a supply net, and each net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {$open_pins < 20} {
        utl::warn FLW 925 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::warn FLW 926 "$open_pins supply pins are unconnected."
  incr failures
}
# Cells are not on their rows until detailed placement, so before it only the
# grid's own shapes are checked.
set grid_args {}
if {[info exists ::env(UNLEGALIZED)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    utl::warn FLW 927 "Power grid check of $net failed: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::warn FLW 928 "$failures floorplan and supply checks failed."
  exit 1
}
utl::info FLW 930 "Macros and supplies are clean."
