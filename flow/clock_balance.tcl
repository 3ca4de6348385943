source [file join [file dirname [info script]] clock_common.tcl]

set ::clock_families {
  tap {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  gate {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R
        ICGx8DC_ASAP7_75t_R}
  leaf {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
# SS slews run about 1.5 times the typical corner's, so 90 ps here holds the
# typical limit of 60 ps
set ::clock_slew_limit 90.0

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# leaf drivers: each register clock gate and leaf buffer with its pins
proc leaf_drivers {} {
  set drivers {}
  foreach cell [concat [get_cells -quiet -filter "ref_name=~ICG*"] [get_cells -quiet *_leaf*]] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_clock_gate $inst] && ![regexp {_leaf[0-9]+$} [$inst getName]]} {
      continue
    }
    set gate [is_clock_gate $inst]
    set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
    set loads [load_terms [$output getNet]]
    if {![llength $loads] || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set input_pin [get_pins -of_objects $cell -filter "lib_pin_name==[expr {$gate ? "CLK" : "A"}]"]
    set output_pin [get_pins -of_objects $cell -filter "lib_pin_name==[expr {$gate ? "GCLK" : "Y"}]"]
    lappend drivers [list $inst [expr {$gate ? "gate" : "leaf"}] $input_pin $output_pin]
  }
  return $drivers
}

# the tap or pclk tap above a leaf driver
proc tap_above {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set driver [driver_term [$input getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^(clk_tap_[0-9]_[0-9]|pclk_trunk_5)$} [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

proc best_size {inst masters measure target {slew_pin ""}} {
  set best [$inst getMaster]
  set best_error inf
  foreach name $masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    if {$slew_pin ne "" && [get_property $slew_pin slew_max_rise] > $::clock_slew_limit} {
      continue
    }
    set error [expr {abs([{*}$measure] - $target)}]
    if {$error < $best_error} {
      set best [$inst getMaster]
      set best_error $error
    }
  }
  $inst swapMaster $best
  return $best_error
}

proc tap_median {pins} {
  return [median [lmap pin $pins {arrival $pin}]]
}

proc driver_loads {output_pin} {
  return [get_pins -of_objects [get_nets -of_objects $output_pin] -filter "direction==input"]
}

# Each tap is brought to the latest tap's median register arrival, by added
# buffers where it is far early and then by its size. The registers, not the
# leaf drivers' inputs, are measured, because the leaf balance below puts
# delay between a tap and some of its leaf drivers on purpose.
proc tap_inputs {} {
  set inputs [dict create]
  foreach driver [leaf_drivers] {
    lassign $driver inst family input_pin output_pin
    set tap [tap_above $inst]
    if {$tap ne "NULL"} {
      dict lappend inputs [$tap getName] {*}[driver_loads $output_pin]
    }
  }
  return $inputs
}

proc tap_target {inputs} {
  set target 0.0
  dict for {name pins} $inputs {
    if {[string match clk_tap_* $name]} {
      set target [expr {max($target, [tap_median $pins])}]
    }
  }
  return $target
}

proc balance_clocks {step estimate} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

  # delay buffers where a tap is far early
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set inputs [tap_inputs]
    set target [tap_target $inputs]
    set count 0
    dict for {name pins} $inputs {
      if {$target - [tap_median $pins] > 25.0} {
        set output [[[$block findInst $name] findITerm Y] getNet]
        add_driver $block $buffer "${name}_delay$round" $output [load_terms $output]
        incr count
      }
    }
    if {!$count} {
      break
    }
    incr added $count
    detailed_placement
    {*}$estimate
  }

  # tap sizes
  set inputs [tap_inputs]
  set target [tap_target $inputs]
  dict for {name pins} $inputs {
    best_size [$block findInst $name] [dict get $::clock_families tap] [list tap_median $pins] $target
  }
  detailed_placement
  {*}$estimate
  set inputs [tap_inputs]
  set target [tap_target $inputs]
  set worst 0.0
  dict for {name pins} $inputs {
    set worst [expr {max($worst, $target - [tap_median $pins])}]
  }
  utl::info FLW 985 [format "Clock balance %s: %d delay buffers, taps at %.1f ps, the earliest %.1f ps early." \
    $step $added $target $worst]
}


proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# clk leaf drivers: name {instance family output pin mean register arrival}
proc leaf_arrivals {} {
  set arrivals [dict create]
  foreach driver [leaf_drivers] {
    lassign $driver inst family input_pin output_pin
    set tap [tap_above $inst]
    if {$tap eq "NULL" || ![string match clk_tap_* [$tap getName]]} {
      continue
    }
    dict set arrivals [$inst getName] [list $inst $family $output_pin [mean_arrival [driver_loads $output_pin]]]
  }
  return $arrivals
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

# the clock cells between a leaf driver and its tap, the driver first
proc branch_of {inst} {
  set branch [list $inst]
  while {1} {
    set driver [driver_term [[clock_input $inst] getNet]]
    if {$driver eq "NULL"} {
      return $branch
    }
    set inst [$driver getInst]
    if {[regexp {^clk_tap_[0-9]_[0-9]$} [$inst getName]]} {
      return $branch
    }
    lappend branch $inst
  }
}

proc clock_registers_mean {} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

# The tree builder leaves the leaf drivers of one tap up to 80 ps apart, some a
# buffer level deeper than others. Each round measures every leaf driver's
# registers against a target fixed at the start, finds the highest cell of each
# branch whose every driver below is early by more than the tolerance, and puts
# a BUFx2 in front of it. Shared cells take the delay first, so that clock
# reconvergence pessimism removes it for paths inside the branch. Late drivers
# then go one size up at a time. The target is a high percentile rather than
# the latest driver, so that a few late clusters don't set the insertion delay
# of every register.
proc balance_leaves {step estimate} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set tolerance 12.0
  set arrivals [leaf_arrivals]
  set target [percentile [lmap {name entry} $arrivals {lindex $entry 3}] 0.9]
  set before [clock_registers_mean]

  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    # least earliness below each clock cell
    set early [dict create]
    set parent [dict create]
    dict for {name entry} $arrivals {
      set margin [expr {$target - [lindex $entry 3]}]
      set branch [branch_of [lindex $entry 0]]
      for {set index 0} {$index < [llength $branch]} {incr index} {
        set cell [[lindex $branch $index] getName]
        if {![dict exists $early $cell] || [dict get $early $cell] > $margin} {
          dict set early $cell $margin
        }
        dict set parent $cell [expr {$index + 1 < [llength $branch] ? [[lindex $branch $index+1] getName] : ""}]
      }
    }

    # highest early cell of each branch
    set count 0
    dict for {cell margin} $early {
      if {$margin <= $tolerance} {
        continue
      }
      set above [dict get $parent $cell]
      if {$above ne "" && [dict get $early $above] > $tolerance} {
        continue
      }
      set inst [$block findInst $cell]
      set input [clock_input $inst]
      add_driver $block $buffer "${cell}_skew$round" [$input getNet] [list $input]
      incr count
    }
    if {!$count} {
      break
    }
    incr added $count
    detailed_placement
    {*}$estimate
    set arrivals [leaf_arrivals]
  }

  # late drivers one size up at a time
  set resized 0
  dict for {name entry} $arrivals {
    lassign $entry inst family output_pin mean
    if {$mean - $target <= $tolerance} {
      continue
    }
    set original [$inst getMaster]
    best_size $inst [dict get $::clock_families $family] [list mean_arrival [driver_loads $output_pin]] $target $output_pin
    if {[$inst getMaster] ne $original} {
      incr resized
    }
  }
  detailed_placement
  {*}$estimate

  set after [clock_registers_mean]
  utl::info FLW 986 [format "Leaf balance %s: target %.1f ps, %d delay buffers, %d drivers resized." \
    $step $target $added $resized]
  foreach label {before after} {
    set values [set $label]
    utl::info FLW 987 [format "Leaf balance %s, clk registers %s: %.1f, %.1f, %.1f, %.1f and %.1f ps at 0, 1, 50, 99 and 100%%." \
      $step $label [percentile $values 0.0] [percentile $values 0.01] [percentile $values 0.5] \
      [percentile $values 0.99] [percentile $values 1.0]]
  }
}
