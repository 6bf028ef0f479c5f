# Granite-EME timing and design rule repair on the routed database

set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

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
read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the reset trees of the placement stage stay as built
source [file join [file dirname [info script]] reset_tree.tcl]
reset_tree_keep
reset_tree_reserve
reset_tree_test_write_reserve
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $out/granite_eme_$corner.spef
}

# what is left to repair
# Setup is judged at the slow corner and hold at the fast one, on the routing stage's own
# extraction. The hold target keeps the margin that sign-off has read above the flow's figure
# on every run so far (0.02 to 0.05 ns), so a figure under it is repaired. The setup target
# leaves the kit's library some slack at 8.333 ns, where the routed trials of run 26 came
# out between -0.2 and +0.12 ns.
set hold_target 0.02
set setup_target 0.05
proc repair_figures {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  return [list \
    setup [sta::worst_slack -max -corner slow] tns [sta::total_negative_slack -max -corner slow] \
    hold [sta::worst_slack -min -corner fast] hold_slow [sta::worst_slack -min -corner slow] \
    slew $slew cap $cap fanout $fanout]
}
proc repair_report {label figures} {
  puts [format "repair %s: setup WNS %.3f TNS %.3f at slow, hold WNS %.3f at fast, %.3f at slow, \
    violations: slew %d, capacitance %d, fanout %d" $label {*}[dict values $figures]]
}
set before [repair_figures]
repair_report before $before

# input port buffers on long wires
# buffer_ports puts the smallest buffer on every input. Where placement left the port's
# register far from its pin, that buffer drives the whole wire with a slow edge (0.8 to
# 1.1 ns at slow on the ring inputs in run 28), and the port's timing then depends on the
# extraction by more than the timing views' check allows against sign-off. Such a buffer
# becomes sg13g2_buf_4, the SDC's driver of the ports, and is kept from the repairs below,
# which would size it down again.
set port_buffer_slew 0.3
set slow_port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^input[0-9]+$} [get_full_name $cell]] || [get_property $cell ref_name] ne "sg13g2_buf_1"} {
      continue
    }
    set slew [get_property [get_pins [get_full_name $cell]/X] slew_max_rise]
    if {$slew > $port_buffer_slew} {
      lappend slow_port_buffers [get_full_name $cell]
      puts [format "repair: %s drives %s with a %.3f ns edge at slow" [get_full_name $cell] \
        [get_full_name $port] $slew]
    }
  }
}

# clock pins and ring inputs that the release run of 3.1 left outside their limits
# Run 34 gave two clock gates a 0.154 ns and 0.152 ns edge at typical against the 150 ps
# limit: their buffer (sg13g2_buf_16) drives six clock gates across 1.3 mm, and the wire
# slows the edge at the far ones to 0.205 ns at slow, where the others stay at or under
# 0.189 ns. Each clock gate whose clock pin sees more than 0.19 ns at slow gets a buffer of
# its own beside it.
set gate_edge_slow 0.19
set slow_gate_pins {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $gate_edge_slow} {
    lappend slow_gate_pins [get_full_name $pin]
    puts [format "repair: clock gate pin %s has a %.3f ns edge at slow" [get_full_name $pin] $slew]
  }
}

# Run 34 also put seven clk_core registers 0.045 ns behind all others (2.613 ns at slow against
# 2.569 ns), which took the register skew to 0.308 ns against the 0.30 ns aim. Their branch
# starts at an sg13g2_buf_2 that takes a 0.31 ns edge from a 1.7 mm net, where its neighbours
# are sg13g2_buf_8. A clock buffer weaker than sg13g2_buf_4 with an input edge above 0.28 ns
# at slow becomes sg13g2_buf_8 when the registers below it lie more than 0.1 ns behind the
# mean of their clock; one whose registers lie earlier is left, as it would widen the skew.
set weak_edge_slow 0.28
set late_share 0.10
proc repair_clock_sinks {buffer} {
  set sinks {}
  set front [list [get_nets -of_objects [get_pins $buffer/X]]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend front [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
proc repair_mid_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}
set clock_means [dict create]
foreach clock {clk_core clk_ring} {
  dict set clock_means $clock [repair_mid_arrival [all_registers -clock $clock -clock_pins]]
}
set weak_clock_buffers {}
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
  if {[get_property $buffer ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set name [get_full_name $buffer]
  set slew [get_property [get_pins $name/A] slew_max_rise]
  if {$slew <= $weak_edge_slow} {
    continue
  }
  set sinks [repair_clock_sinks $name]
  set clock [lindex [get_full_name [get_property [get_pins $name/A] clocks]] 0]
  set late [expr {[repair_mid_arrival $sinks] - [dict get $clock_means $clock]}]
  puts [format "repair: clock buffer %s (%s) takes a %.3f ns edge at slow; its %d sinks lie %+.3f ns from the %s mean" \
    $name [get_property $buffer ref_name] $slew [llength $sinks] $late $clock]
  if {$late > $late_share} {
    lappend weak_clock_buffers $name
  }
}

# The ring inputs' timing views may read at most 0.010 ns more setup slack at fast than
# sign-off (1.5% of clk_ring's insertion delay), and in run 34 their error grew with the
# wire from the port's buffer to its register: +0.002 to +0.007 ns at 595 to 644 um and
# +0.0105 ns at 781 um for ring_in_data[0]. A ring input whose buffer drives its load over
# more than 700 um gets a repeater midway, which quarters each half's wire delay.
set ring_wire_um 700
set ring_repeaters {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc repair_location {name} {
  return [[[ord::get_db_block] findInst $name] getLocation]
}
foreach port [get_ports -filter "direction == input" ring_in_*] {
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^input[0-9]+$} $cell]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $cell/X]] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [repair_location $cell] x0 y0
    lassign [repair_location [get_full_name [get_cells -of_objects $loads]]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length > $ring_wire_um} {
      lappend ring_repeaters [list [get_full_name $loads] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      puts [format "repair: %s drives %s over %.0f um" $cell [get_full_name $loads] $length]
    }
  }
}

# The timing views leave out the ports' driving cells, so the chip's own drivers take their
# place, while sign-off drives each port with an sg13g2_buf_4. In run 42 the clock tree stage
# put clk_ring's root buffer 668 um from the pin, and the views read the ring inputs' setup
# +0.018 to +0.032 ns above sign-off at slow (window +0.020 ns), whatever the data wires' length.
# A clock port whose first buffer lies over 400 um from its pin gets an sg13g2_buf_8 beside
# the pin, so that the driver sees one short wire in both (clk_core's lies 206 um away).
set clock_port_um 400
set clock_port_buffers {}
foreach port [get_ports {clk_core clk_ring}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "repair: clock port [get_full_name $port] drives [llength $loads] pins, not its root buffer alone"
  }
  lassign [repair_location [get_full_name [get_cells -of_objects $loads]]] x1 y1
  set length [expr {(abs($x1 - $px) + abs($y1 - $py)) / double($dbu)}]
  if {$length > $clock_port_um} {
    set core [[ord::get_db_block] getCoreArea]
    set bx [expr {min(max($px, [$core xMin]), [$core xMax]) / double($dbu)}]
    set by [expr {min(max($py, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu) / double($dbu)}]
    lappend clock_port_buffers [list [get_full_name $loads] $bx $by]
    puts [format "repair: %s reaches its root buffer over %.0f um" [get_full_name $port] $length]
  }
}

set needed [expr {[dict get $before setup] < $setup_target || [dict get $before hold] < $hold_target
  || [dict get $before hold_slow] < $hold_target || [dict get $before slew] > 0
  || [dict get $before cap] > 0 || [dict get $before fanout] > 0 || [llength $slow_port_buffers] > 0
  || [llength $slow_gate_pins] > 0 || [llength $weak_clock_buffers] > 0 || [llength $ring_repeaters] > 0
  || [llength $clock_port_buffers] > 0}]

if {!$needed} {
  puts "repair: nothing to repair, the routed database is final as it stands"
  foreach {from to} {routed.def final.def routed.odb final.odb \
      granite_eme_slow.spef granite_eme_final_slow.spef \
      granite_eme_typ.spef granite_eme_final_typ.spef \
      granite_eme_fast.spef granite_eme_final_fast.spef} {
    file copy -force $out/$from $out/$to
  }
  exit 0
}

# cells before the repair
set block [ord::get_db_block]
set placed_as [dict create]
foreach inst [$block getInsts] {
  dict set placed_as [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
foreach buffer $slow_port_buffers {
  if {![replace_cell $buffer sg13g2_buf_4]} {
    error "repair: $buffer could not become sg13g2_buf_4"
  }
}
if {[llength $slow_port_buffers]} {
  set_dont_touch [get_cells $slow_port_buffers]
}
set clock_edits {}
foreach pin $slow_gate_pins {
  lassign [repair_location [get_full_name [get_cells -of_objects [get_pins $pin]]]] x y
  lappend clock_edits [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_gate -net_name clknet_gate]]
}
foreach buffer $weak_clock_buffers {
  if {![replace_cell $buffer sg13g2_buf_8]} {
    error "repair: $buffer could not become sg13g2_buf_8"
  }
  lappend clock_edits $buffer
}
foreach item $ring_repeaters {
  lassign $item load x y
  lappend clock_edits [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load] \
    -location [list $x $y] -buffer_name ring_repeater -net_name ring_wire]]
}
foreach item $clock_port_buffers {
  lassign $item load x y
  lappend clock_edits [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load] \
    -location [list $x $y] -buffer_name clkbuf_port -net_name clknet_port]]
}
if {[llength $clock_edits]} {
  puts "repair: clock and ring edits: [join $clock_edits {, }]"
  set_dont_touch [get_cells $clock_edits]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin [expr {$setup_target + 0.05}]
repair_timing -hold -hold_margin [expr {$hold_target + 0.03}]
detailed_placement
check_placement

# The nets of every new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed_as $name] && [dict get $placed_as $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $touched] nets routed again"
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc $out/repair_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $out/repair_antenna.rpt

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

write_def $out/final.def
write_db $out/final.odb

# parasitics, scaled per corner as in the routing stage
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $out/granite_eme_repair_nominal.spef
write_spef $nominal
set channel [open $nominal]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
    error "repair: $nominal has no capacitance unit of 1 PF to scale"
  }
  set corner_spef $out/granite_eme_final_$corner.spef
  set channel [open $corner_spef w]
  puts -nonewline $channel $scaled
  close $channel
  if {$corner ne "typ"} {
    read_spef -corner $corner $corner_spef
  }
}
file delete $nominal
repair_report after [repair_figures]
