# Scan flop swap and chain stitching

# A synchronizer's first stage is named stage1 in the RTL. It stays a plain flop and joins no
# chain, because a scan mux in front of it would put logic on the asynchronous input.
proc is_synchronizer_first_stage {name} {
  return [regexp {(^|[^[:alnum:]_])stage1([^[:alnum:]]|$)} $name]
}

# Spare cells (flow/spares.tcl) are named spare_*. Their flops stay as they are and join no
# chain: their clock and scan pins are tied.
proc is_spare_cell {inst} {
  return [string match spare_* [$inst getName]]
}

# Every flop is replaced by its scan twin (sg13g2_dfrbp_1 by sg13g2_sdfrbp_1 and so on) and its
# scan enable goes to scan_en. The tool's own scan replacement crashes on IHP once the power
# grid exists, so we swap on the database, before the grid is built.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_df} $master_name sg13g2_sdf twin_name]} {
      continue
    }
    set name [$inst getName]
    if {[is_spare_cell $inst]} {
      continue
    }
    if {[is_synchronizer_first_stage $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: $master_name has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer first stages kept"
  if {$kept == 0} {
    error "scan: no synchronizer first stage found by the name stage1"
  }
}

# Removes a net that drives nothing, then its driver if that is a tie or a one-input cell,
# and so on back towards the source.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] > 1} {
        return
      }
      if {[llength $inputs] == 1} {
        set next [lindex $inputs 0]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Orders the flops of one chain as a U: up the west half of their area in bands, west to east
# and back, then down the east half. Both ends of the chain then lie at its south end, near
# the scan pins.
proc serpentine {points upwards} {
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  # Bands are as tall as gives the shortest chain for evenly spread flops, one row at least.
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr {max($row_height, sqrt(3.0 * $width * max(1.0, $top - $bottom) / [llength $points]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    if {$upwards} {
      set row [expr {int(($y - $bottom) / $band)}]
    } else {
      set row [expr {int(($top - $y) / $band)}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Cuts one domain's flops into chains of equal length, each a slice of the die from west to
# east, and orders each slice.
proc domain_chains {insts chain_count} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set chains {}
  set total [llength $points]
  for {set i 0} {$i < $chain_count} {incr i} {
    set first [expr {$i * $total / $chain_count}]
    set last [expr {($i + 1) * $total / $chain_count - 1}]
    set slice [lrange $points $first $last]
    set middle [expr {[llength $slice] / 2}]
    set west [lrange $slice 0 [expr {$middle - 1}]]
    set east [lrange $slice $middle end]
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
  }
  return $chains
}

# Stitches the chains by location after global placement. Chains never mix clk_core and
# clk_ring. The chains are shared between the two domains so that the longest one is as short
# as it can be, and inside a domain the lengths differ by one at most.
proc scan_stitch_chains {chain_count report} {
  set block [ord::get_db_block]

  # flops by domain
  set clocks {clk_core clk_ring}
  set domain_of [dict create]
  foreach clock $clocks {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL" || [is_spare_cell $inst]} {
        continue
      }
      if {[dict exists $domain_of $inst]} {
        error "scan: [$inst getName] is clocked by both clocks"
      }
      dict set domain_of $inst $clock
      lappend flops($clock) $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare_cell $inst]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} {
      error "scan: [$inst getName] is clocked by neither clock"
    }
  }

  # chains per domain
  set core_count [llength $flops(clk_core)]
  set ring_count [llength $flops(clk_ring)]
  set best_longest ""
  for {set ring_chains 1} {$ring_chains < $chain_count} {incr ring_chains} {
    set core_chains [expr {$chain_count - $ring_chains}]
    set longest [expr {max(($core_count + $core_chains - 1) / $core_chains,
                           ($ring_count + $ring_chains - 1) / $ring_chains)}]
    if {$best_longest eq "" || $longest < $best_longest} {
      set best_longest $longest
      set chains_of(clk_core) $core_chains
      set chains_of(clk_ring) $ring_chains
    }
  }

  # Chains take their scan port in order of their mean x, so that the wires to the pins,
  # which stand in the same order on the south edge, do not cross.
  set ordered {}
  foreach clock $clocks {
    foreach chain [domain_chains $flops($clock) $chains_of($clock)] {
      set sum 0.0
      foreach inst $chain {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
      }
      lappend ordered [list [expr {$sum / [llength $chain]}] $clock $chain]
    }
  }
  set ordered [lsort -real -index 0 $ordered]

  # connect
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set test_mode [[$block findBTerm test_mode] getNet]
  set file [open $report w]
  puts $file [format "%-6s %-9s %-7s %-12s %-12s" chain domain length input output]
  set index 0
  foreach item $ordered {
    lassign $item mean clock chain
    set input_name "scan_in\[$index\]"
    set output_name "scan_out\[$index\]"
    set previous [[$block findBTerm $input_name] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # The RTL ties the scan outputs low until the chains exist: cut that tie. Each chain's
    # last flop holds no reset, so scan_out goes through an AND with test_mode and reads 0 in
    # functional mode, known from reset on. A buffer drives the port, as at every other port.
    set output [$block findBTerm $output_name]
    set tie [$output getNet]
    $output disconnect
    remove_dangling $tie
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm X] connect $port_net
    $output connect $port_net

    puts $file [format "%-6d %-9s %-7d %-12s %-12s" $index $clock [llength $chain] $input_name $output_name]
    incr index
  }
  close $file
  puts "scan: $core_count clk_core flops in $chains_of(clk_core) chains, $ring_count clk_ring flops in $chains_of(clk_ring)"
}

# The flop or port behind a net, through buffers.
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Reorders each chain once the clock tree stands, so that the flops of one leaf net follow
# each other. A hop between two leaves sees their skew, and before the reorder every hop
# that needed a hold buffer was one between leaves. The leaves go round the chain's area in
# the same U as before, and both ends stay near the scan pins.
proc scan_reorder_by_leaf {chain_count} {
  set block [ord::get_db_block]
  set moved 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
      error "scan: no scan_out_gate_$index"
    }
    set chain {}
    set flop [scan_source [[$gate findITerm A] getNet]]
    while {$flop ne "port"} {
      if {$flop eq "NULL" || [llength $chain] > 100000} {
        error "scan: chain $index cannot be traced back from its scan_out gate"
      }
      set chain [linsert $chain 0 $flop]
      set flop [scan_source [[$flop findITerm SCD] getNet]]
    }
    set input_net [[[lindex $chain 0] findITerm SCD] getNet]

    # leaves by their centroid
    set groups [dict create]
    foreach flop $chain {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set points {}
    dict for {leaf flops} $groups {
      set x 0.0
      set y 0.0
      foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set x [expr {$x + double($fx) / [llength $flops]}]
        set y [expr {$y + double($fy) / [llength $flops]}]
      }
      lappend points [list $leaf $x $y]
    }
    set points [lsort -real -index 1 $points]
    set middle [expr {[llength $points] / 2}]
    set leaves [concat [serpentine [lrange $points 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $points $middle end] 0]]

    # restitch
    set old_nets {}
    set previous $input_net
    foreach leaf $leaves {
      set flops [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
      }}} [dict get $groups $leaf]]
      foreach flop $flops {
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne $previous} {
          lappend old_nets [[$scd getNet] getName]
          $scd disconnect
          $scd connect $previous
          incr moved
        }
        set previous [[$flop findITerm Q] getNet]
      }
    }
    set last [$gate findITerm A]
    if {[$last getNet] ne $previous} {
      lappend old_nets [[$last getNet] getName]
      $last disconnect
      $last connect $previous
    }

    # buffers left driving nothing
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        remove_dangling $net
      }
    }
  }
  puts "scan: $moved scan inputs reconnected so that each leaf's flops follow each other"
}
