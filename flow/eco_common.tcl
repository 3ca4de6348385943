define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/fastroute.tcl
if {![grt::have_routes]} {
  utl::error FLW 970 "$::env(DATABASE) holds no global routes for the incremental route."
}
# Nets that a repair changes are estimated from placement. From the global
# routes, repair of the rerouted database stopped with RSZ-0074 on nets whose
# stored route reached only some of their pins.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Scan shift times clk and pclk as one clock group, and the scan inputs are
# timed against clk where their first flops are pclk flops. The flow's
# constraints false-path both directions for hold, which run 18 missed by up
# to 23 ps at FF in shift mode. The crossings keep their 888 ps bound, and a
# few delay cells on them cost nothing there.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

proc report_corners {stage} {
  utl::info FLW 971 [format "%s: setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF." $stage \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  utl::info FLW 972 [format "%s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations." \
    $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# clock pins of registers and latches over a slew, by the net that drives them
proc is_clock_sink {master} {
  return [expr {![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]] && ![$master isBlock]}]
}

proc slow_clock_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_clock_sink [$inst getMaster]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# cell placement and net pin counts before the changes
proc snapshot {} {
  set ::placed {}
  foreach instance [$::block getInsts] {
    dict set ::placed [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
  }
  set ::pin_counts {}
  foreach net [$::block getNets] {
    dict set ::pin_counts [$net getName] [llength [$net getITerms]]
  }
}

# nets of the cells beside them
# Run 15's incremental detailed route stopped on DRT-1231 at a pin of an
# untouched net next to new cells, so the signal nets of the cells within 1 um
# of each moved or new cell are routed again too. Trunk and leaf clock nets
# keep their wires unless their own pins moved.
proc neighbour_nets {instances halo} {
  set bin [expr {5 * $::dbu}]
  set bins {}
  foreach instance [$::block getInsts] {
    set box [$instance getBBox]
    for {set x [expr {([$box xMin] - $halo) / $bin}]} {$x <= ([$box xMax] + $halo) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $halo) / $bin}]} {$y <= ([$box yMax] + $halo) / $bin} {incr y} {
        dict lappend bins $x,$y $instance
      }
    }
  }
  set nets {}
  foreach instance $instances {
    set box [$instance getBBox]
    set others {}
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        if {[dict exists $bins $x,$y]} {
          lappend others {*}[dict get $bins $x,$y]
        }
      }
    }
    foreach other [lsort -unique $others] {
      set near [$other getBBox]
      if {[$near xMin] > [$box xMax] + $halo || [$near xMax] < [$box xMin] - $halo
          || [$near yMin] > [$box yMax] + $halo || [$near yMax] < [$box yMin] - $halo} {
        continue
      }
      foreach term [$other getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc clear_wires {nets} {
  set cleared 0
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Only new and resized cells are legalized, and the nets whose pins changed or
# moved lose their wires, with those of the cells beside them.
proc clear_changed {} {
  # legalize only new and resized cells
  set unchanged {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $::placed $name]
        && [lindex [dict get $::placed $name] 0] eq [[$instance getMaster] getName]} {
      $instance setPlacementStatus LOCKED
      lappend unchanged $instance
    }
  }
  detailed_placement
  foreach instance $unchanged {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved
  set touched {}
  set moved {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[dict exists $::placed $name] && [dict get $::placed $name] eq [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]} {
      continue
    }
    lappend moved $instance
    foreach term [$instance getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $::pin_counts $name] || [dict get $::pin_counts $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  set changed_nets [dict size $touched]
  set touched [dict merge $touched [neighbour_nets $moved $::dbu]]

  set cleared [clear_wires $touched]
  return [list [llength $moved] $changed_nets $cleared]
}
