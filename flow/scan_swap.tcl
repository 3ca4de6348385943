set block [ord::get_db_block]
set db [ord::get_db]
set scan_clocks {clk pclk}
set reset_ports {rst_n presetn}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# follow a net back through buffers, inverters and clock gates to its port
proc source_port {net} {
  while {$net != "NULL" && $net != ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# reset synchronizers
set first_stage {}
foreach port $reset_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "D"} {
      lappend first_stage [$iterm getInst]
    }
  }
}
set unscanned $first_stage
foreach flop $first_stage {
  set out_net [[$flop findITerm QN] getNet]
  set nets [list $out_net]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm getIoType] == "INPUT"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "D"} {
        lappend unscanned [$iterm getInst]
      }
    }
  }
}
foreach flop $unscanned {
  utl::info FLW 900 "Reset synchronizer flop [$flop getName] is not scanned."
}

# swap the clk and pclk flops
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[lsearch -exact $unscanned $inst] >= 0} {
    incr kept
    continue
  }
  if {[lsearch -exact $scan_clocks [source_port [[$inst findITerm CLK] getNet]]] < 0} {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # The scan input takes the flop's own D until the chains are stitched after global
  # placement, so the flop captures the same data whatever scan_en is and no tie cells
  # are added.
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops, $kept flops kept."
