# Floorplan and scan check of the placed block against the specification's targets

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : ""}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$out_dir/floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$out_dir/placed.def"}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
read_def $placed_def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item ok text} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr failures
  }
}

# Runs one item. An item that stops on an error counts as a miss.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item 0 "could not be checked: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc first_few {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", and [expr {[llength $names] - 5}] more"
  }
  return $text
}

# The edge of a box nearest to a point.
proc nearest_edge {box x y} {
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# The SRAM's edge that holds its signal pins, from the pins' shapes as placed.
proc pin_edge {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  if {$xs eq ""} {
    return none
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [nearest_edge [$inst getBBox] $x $y]
}

# The die edge nearest to a port's pin.
proc port_edge {bterm} {
  global block
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  return [nearest_edge [$block getDieArea] $x $y]
}

# The port behind a net, through buffers and clock gates, such as the clock port behind a
# register's clock pin or scan_en behind its buffer tree.
proc driving_port {net} {
  global port_of_net
  set path {}
  set source none
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists port_of_net($name)]} {
      set source $port_of_net($name)
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {$bterms ne ""} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set next [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  foreach name $path {
    set port_of_net($name) $source
  }
  return $source
}

# The AND that holds scan_out at 0 outside test mode: the chain's net on one input, test_mode
# on the other, and the port behind its output, through buffers.
proc scan_out_gate {net output} {
  set driver NULL
  set port_net [$output getNet]
  for {set depth 0} {$depth < 8 && $port_net ne "NULL"} {incr depth} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set port_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach {pin other} {A B B A} {
    set chain_net [[$inst findITerm $pin] getNet]
    set other_net [[$inst findITerm $other] getNet]
    if {$chain_net eq $net && $other_net ne "NULL" && [driving_port $other_net] eq "test_mode"} {
      return 1
    }
  }
  return 0
}

set standard_cells {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend standard_cells $inst
  }
}

# utilization at floorplan
# Cells and macros of the floorplan's netlist over the core, as initialize_floorplan counts.
check utilization {
  set file [open $floorplan_def]
  set inside 0
  set count 0
  set area 0.0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no LEF for $master_name"
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "$floorplan_def has no components"
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  report utilization [expr {abs($percent - 66.0) <= 2.0}] \
    [format "%.1f%% at floorplan (66 +- 2), %.0f um2 of cells and macros in %.0f um2" $percent $area $core_area]
}

# outline
# The die and the core of release 2.0 (specification, section Compact derivative).
check outline {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set wanted_die {0 0 3097.92 2063.88}
  set wanted_core {11.52 7.56 3086.40 2056.32}
  set moved {}
  foreach {name box wanted} [list die $die $wanted_die core $core $wanted_core] {
    set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value $have target $wanted {
      if {abs($value - round($target * $dbu)) > 1} {
        lappend moved [format "%s (%.2f %.2f) (%.2f %.2f), frozen (%.2f %.2f) (%.2f %.2f)" $name \
          {*}[lmap v $have {microns $v}] {*}$wanted]
        break
      }
    }
  }
  report outline [expr {$moved eq ""}] [expr {$moved eq "" ? \
    [format "die %.2f x %.2f um and core as frozen" [microns [$die dx]] [microns [$die dy]]] : \
    [join $moved "; "]}]
}

# keep-outs
# 20 um round every SRAM and 40 um on its pin edge, clipped to the core, hold no standard cell.
check keep-outs {
  set core [$block getCoreArea]
  set halo [expr {20 * $dbu}]
  set pin_halo [expr {40 * $dbu}]
  set intruders {}
  foreach sram $srams {
    set box [$sram getBBox]
    set margin [dict create west $halo east $halo south $halo north $halo]
    set edge [pin_edge $sram]
    if {$edge ne "none"} {
      dict set margin $edge $pin_halo
    }
    set x1 [expr {max([$core xMin], [$box xMin] - [dict get $margin west])}]
    set y1 [expr {max([$core yMin], [$box yMin] - [dict get $margin south])}]
    set x2 [expr {min([$core xMax], [$box xMax] + [dict get $margin east])}]
    set y2 [expr {min([$core yMax], [$box yMax] + [dict get $margin north])}]
    foreach inst $standard_cells {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        lappend intruders "[$inst getName] in [$sram getName]"
      }
    }
  }
  if {[llength $srams] == 0} {
    report keep-outs 0 "no SRAM in the design"
  } elseif {$intruders eq ""} {
    report keep-outs 1 "[llength $srams] SRAMs, no standard cell within 20 um (40 um on the pin edge)"
  } else {
    report keep-outs 0 "[llength $intruders] cells inside: [first_few $intruders]"
  }
}

# pin sides
check pin-sides {
  set sides {
    smp_* west clk_core west rst_core_n west
    res_* east
    ring_* north clk_ring north rst_ring_n north
    scan_* south test_mode south
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected none
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set edge [port_edge $bterm]
    if {$edge ne $expected} {
      lappend wrong "$name on $edge, wanted $expected"
    }
    incr count
  }
  if {$wrong eq ""} {
    report pin-sides 1 "$count ports on their edges"
  } else {
    report pin-sides 0 "[first_few $wrong]"
  }
}

# macro orientation
# Banks 0 and 1 face south and banks 2 and 3 north, towards their lanes in the middle. Bank 4
# may face either way along the middle row. No SRAM is turned by 90 degrees.
check macros {
  set wrong {}
  set found {}
  foreach sram $srams {
    set name [$sram getName]
    set orient [$sram getOrient]
    set edge [pin_edge $sram]
    set words [regexp -all -inline {[A-Za-z]+|[0-9]+} $name]
    set bank [lindex $words [expr {[lsearch -exact $words bank] + 1}]]
    set half [lsearch -inline -regexp $words {^(lo|hi)$}]
    lappend found "$bank$half"
    switch -- $bank {
      0 - 1 { set allowed south }
      2 - 3 { set allowed north }
      4 { set allowed {south north} }
      default { set allowed none }
    }
    if {$orient ni {R0 MX MY R180}} {
      lappend wrong "$name turned $orient"
    } elseif {$edge ni $allowed} {
      lappend wrong "$name faces $edge, wanted [join $allowed { or }]"
    }
  }
  set expected {}
  foreach bank {0 1 2 3 4} {
    foreach half {hi lo} {
      lappend expected "$bank$half"
    }
  }
  if {[lsort $found] ne $expected} {
    lappend wrong "SRAMs found [lsort $found], wanted ten, lo and hi of banks 0 to 4"
  }
  if {$wrong eq ""} {
    report macros 1 "10 SRAMs in R0, MX, MY or R180, pins facing their lanes"
  } else {
    report macros 0 "[first_few $wrong]"
  }
}

# scan chains
# Each chain is traced from scan_in[i] through SCD and Q to scan_out[i], and every register on
# it is clocked from the same port. Within a domain the longest chain is at most 10% longer
# than the shortest.
check scan-chains {
  set problems {}
  set on_chain [dict create]
  set lengths [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      lappend problems "no scan_in\[$index\] or scan_out\[$index\]"
      continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set broken 0
    while {[lsearch -exact [$net getBTerms] $output] < 0} {
      if {[scan_out_gate $net $output]} {
        break
      }
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        lappend problems "chain $index splits or ends at [$net getName]"
        set broken 1
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chain $flop]} {
        lappend problems "chain $index runs into [$flop getName] twice"
        set broken 1
        break
      }
      dict set on_chain $flop $index
      incr length
      set clock [driving_port [[$flop findITerm CLK] getNet]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $index ends at the open output of [$flop getName]"
        set broken 1
        break
      }
    }
    if {$broken} {
      continue
    }
    if {[llength $clocks] != 1} {
      lappend problems "chain $index mixes clocks: [join $clocks { and }]"
      continue
    }
    dict lappend lengths [lindex $clocks 0] $length
  }

  # Spare flops wait for a later change, tied low and off the chains and clocks.
  set spares 0
  foreach inst $standard_cells {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      if {[dict exists $on_chain $inst]} {
        lappend problems "spare [$inst getName] on chain [dict get $on_chain $inst]"
      }
      foreach pin {CLK SCE} {
        if {[driving_port [[$inst findITerm $pin] getNet]] ne "none"} {
          lappend problems "spare [$inst getName] has $pin from a port"
        }
      }
      continue
    }
    if {![dict exists $on_chain $inst]} {
      lappend problems "[$inst getName] on no chain"
    }
    if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] not enabled by scan_en"
    }
  }

  set summary {}
  dict for {clock list} $lengths {
    set shortest [tcl::mathfunc::min {*}$list]
    set longest [tcl::mathfunc::max {*}$list]
    lappend summary "$clock chains of $shortest to $longest flops ([llength $list])"
    if {$longest > 1.1 * $shortest} {
      lappend problems "$clock chains from $shortest to $longest"
    }
  }
  lappend summary "$spares spare flops off the chains"
  if {$problems eq ""} {
    report scan-chains 1 [join $summary ", "]
  } else {
    report scan-chains 0 "[first_few $problems]"
  }
}

# routing layers
# No signal or clock route above Metal5, neither in the flow's settings nor at a port.
check routing-layers {
  set top [[$tech findLayer Metal5] getRoutingLevel]
  set wrong {}
  set settings 0
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*set_routing_layers\s} $line]} {
        continue
      }
      incr settings
      foreach {-> low high} [regexp -all -inline {\s-(?:signal|clock)\s+(\w+)-(\w+)} $line] {
        set layer [$tech findLayer $high]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top} {
          lappend wrong "[file tail $script] routes up to $high"
        }
      }
    }
    close $file
  }
  if {$settings == 0} {
    lappend wrong "no set_routing_layers in $flow_dir"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] ni {POWER GROUND} && ($level < 2 || $level > $top)} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$wrong eq ""} {
    report routing-layers 1 "signals and clocks on Metal2 to Metal5 in $settings settings, ports on Metal2 to Metal5"
  } else {
    report routing-layers 0 "[first_few $wrong]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures items missed"
  exit 1
}
puts "check_floorplan: all items met"
exit 0
