# Granite-EME clock trees and timing repair

set_thread_count $::env(THREADS)

# views at both corners
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_def $::env(OUT_DIR)/resized.def
read_sdc $::env(SDC)

# wires
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_*}
estimate_parasitics -placement

# spare flops
# Each spare flop takes the clock of the nearest register of its group and the nearest net of
# that clock's reset tree, so that a later metal-only change can use it without adding a
# clock-tree sink. Its D, SCD and SCE stay on its tie cell, and it joins no scan chain
# (specification, section Compact derivative).
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc register_clock {inst} {
  set pin [get_pins -quiet "[spare_plain_name $inst]/CLK"]
  if {[llength $pin] != 1} {
    error "cts: no clock pin found on [$inst getName]"
  }
  return [get_full_name [get_property $pin clocks]]
}

proc distance_to {flop inst} {
  lassign [$flop getLocation] flop_x flop_y
  lassign [$inst getLocation] x y
  return [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
}

# The nets of each clock's reset tree, from the registers' reset pins up through buffers and
# inverters to the synchronizer's output mux. Repair buffers the tie cells of registers
# without a reset in the same way, so only trees that end on no tie cell count.
set registers {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
set reset_nets [dict create]
foreach inst $registers {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set net [$reset getNet]
  set source none
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [[[$driver getInst] getMaster] getName]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $source]} {
      break
    }
    set net [$input getNet]
  }
  if {[string match sg13g2_tie* $source] || $source eq "none"} {
    continue
  }
  set clock [register_clock $inst]
  foreach net $chain {
    dict set reset_nets $clock [$net getName] $net
  }
}

foreach {region prefix} $spare_regions {
  set group {}
  foreach inst $registers {
    if {[string equal -length [string length $prefix] $prefix [spare_plain_name $inst]]} {
      lappend group $inst
    }
  }
  foreach flop [$block getInsts] {
    if {![regexp "^spare_${region}_flop_\\d+\$" [$flop getName]]} {
      continue
    }
    set nearest ""
    foreach inst $group {
      if {$nearest eq "" || [distance_to $flop $inst] < [distance_to $flop $nearest]} {
        set nearest $inst
      }
    }
    set clock [register_clock $nearest]

    # the reset net with a pin nearest to the flop, of those with room for one more load
    set reset_net ""
    set distance 0
    dict for {name net} [dict get $reset_nets $clock] {
      if {[input_loads $net] >= 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        set away [distance_to $flop [$iterm getInst]]
        if {$reset_net eq "" || $away < $distance} {
          set reset_net $net
          set distance $away
        }
      }
    }
    if {$reset_net eq ""} {
      error "cts: no reset net on $clock with room for [$flop getName]"
    }

    set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
    foreach {pin net} [list CLK $clock_net RESET_B $reset_net] {
      set iterm [$flop findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "cts: %s on %s and reset net %s, %.1f um away" [$flop getName] $clock \
      [$reset_net getName] [expr {double($distance) / $dbu}]]
  }
}

# the reset trees of the placement stage stay as built, with the spare flops on their leaves
source [file join [file dirname [info script]] reset_tree.tcl]
reset_tree_keep

# SRAM clock pins off the tree
# The builder would balance the SRAMs with the registers. We take their clock pins off
# clk_core while the tree is built and hang them on an earlier point of it afterwards.
set sram_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_core"

# trees
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters hold at most 8
# sinks. No buffer distance is given. With 200 um the builder strung buffers all the way from
# the west clock pin to the east registers, and clk_core came out at 33 levels, 3,547
# buffers and 4.0 ns of latency at the slow corner, against 16 levels, 2,761 buffers and
# 2.3 ns without it.
# The skew limit also bounds the skew that the builder spends on setup on purpose. At 0.15 ns
# that skew put the capture clock 0.1 to 0.25 ns behind the launch on some 2,900 short paths,
# and 3,311 hold buffers went in; at 0.05 ns the tree is 0.24 ns later but 1,510 went in.
# The leaves aim at a slew of 0.15 ns at the slow corner, where the libraries alone give
# 0.09 ns. The clock then costs 1.2 mW less and is 0.28 ns later, and the clock pins see
# about 83 ps at the typical corner, against sign-off's limit of 150 ps.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -max_slew 0.15 \
  -max_skew 0.05
report_cts -out_file $::env(OUT_DIR)/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock buffers
# The read data takes 7.4 ns of the 10 at the slow corner, and the SRAM inputs need about
# 0.9 ns of hold there. Clocking the SRAMs earlier than the registers helps both, so each
# SRAM's two clock pins get a buffer of their own, fed from the tree of clk_core at about
# sram_lead ns ahead of the mean register latency. Only nets between tree buffers are taken,
# never a leaf: in 1.2 the taps on three leaves delayed their 126 registers and the register
# skew rose from 0.20 to 0.47 ns. A tap net keeps its fanout within 8, and a far tap costs
# wire, so each 100 um away counts like 50 ps off the target.
set sram_lead 0.6

set tree_nets {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inner 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set inner 0
      continue
    }
    lappend pending [[$inst findITerm X] getNet]
  }
  if {$inner && [$net getName] ne "clk_core"} {
    lappend tree_nets $net
  }
}
puts "cts: [llength $tree_nets] clk_core nets drive only tree buffers"

set latencies {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set tap_target [expr {$register_latency - $sram_lead}]
puts [format "cts: clk_core registers at %.3f ns, SRAM buffers aimed at %.3f ns" \
  $register_latency $tap_target]

# A chain of buffers from the tap to the SRAM: one beside the tap's driver, one beside the
# SRAM's clock pins and one more for every started 400 um of the way, so that the tree net
# takes a single buffer input and no long wire. Each buffer is taken at 0.15 ns at the slow
# corner.
set stage_length 400.0
set stage_delay 0.15

proc tap_sram {sram pins} {
  global block dbu tree_nets tap_target stage_length stage_delay
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set y [expr {$y + ([$sram getOrient] eq "R0" ? -45.0 : 45.0)}]

  set best ""
  set best_error 1e9
  foreach net $tree_nets {
    if {[input_loads $net] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / $dbu}]
    set driver_y [expr {$driver_y / $dbu}]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set stages [expr {2 + int(ceil($distance / $stage_length))}]
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    set error [expr {abs($arrival + $stages * $stage_delay - $tap_target) + $distance / 4000.0}]
    if {$error < $best_error} {
      set best [list $net $driver_x $driver_y $stages]
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net with room for [$sram getName]"
  }
  lassign $best net driver_x driver_y stages

  # The buffers go in from the SRAM back to the tap: the last beside the SRAM, the first beside
  # the tap's driver, and the others evenly between.
  set load_pins {}
  foreach iterm $pins {
    $iterm connect $net
    lappend load_pins [$sram getName]/[[$iterm getMTerm] getName]
  }
  set load [lindex $pins 0]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {$stages == 1 ? 1.0 : double($stage - 1) / ($stages - 1)}]
    set location [list [expr {$driver_x + $share * ($x - $driver_x)}] \
      [expr {$driver_y + $share * ($y - $driver_y)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load_pins] -location $location \
      -buffer_name sram_clock_buffer -net_name sram_clock
    set buffer [[[$load getNet] getFirstOutput] getInst]
    set load [$buffer findITerm A]
    set load_pins [list [$buffer getName]/A]
  }
  puts [format "cts: %s from %s through %d buffers" [$sram getName] [$net getName] $stages]
}

set pins_by_sram [dict create]
foreach iterm $sram_clock_pins {
  dict lappend pins_by_sram [$iterm getInst] $iterm
}
dict for {sram pins} $pins_by_sram {
  tap_sram $sram $pins
}
detailed_placement
estimate_parasitics -placement

foreach iterm $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# scan order along the leaves
source [file join [file dirname [info script]] scan.tcl]
scan_reorder_by_leaf 8
estimate_parasitics -placement

# constraints against the built tree
# With the tree in place the SDC counts the port budgets from the registers' mean clock
# arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
reset_tree_reserve
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair and power recovery
# Setup is repaired to 0.1 ns, because routing moved the slack of run 26's trials by up to
# 0.2 ns either way. Cells off the critical paths are then sized down for power, keeping
# 0.6 ns of setup slack at this stage. Hold is repaired after that.
repair_timing -setup -setup_margin 0.1
repair_timing -recover_power 100 -setup_margin 0.6
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

# timing after the tree
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -digits 3 \
  -path_group clk_core > $::env(OUT_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  > $::env(OUT_DIR)/cts_hold.rpt
puts [format "clock tree timing: setup WNS %.3f TNS %.3f at slow, hold WNS %.3f at slow, %.3f at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

write_def $::env(OUT_DIR)/cts.def
write_db $::env(OUT_DIR)/cts.odb
