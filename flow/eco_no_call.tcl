# Granite-EME release 1.1 ECO on the final 1.0 database: state 7 for a disabled well's result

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
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_DIR)/granite_eme_final_$corner.spef
}

set block [ord::get_db_block]
set db [ord::get_db]

# timing of the base
proc timing_line {label} {
  puts [format "eco %s: setup WNS %.3f at slow, hold WNS %.3f at fast, %.3f at slow, \
    violations: slew %d, capacitance %d, fanout %d" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
timing_line base

# the base's cells, for the report of what changed
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

# objects of the change
# The result clock gate's enable is the result load. Its driver must be an and2 of the valid
# bit and the enable flop with two loads, or this is not the database that the change was
# derived on. Note that the database escapes the brackets of generated names.
set result_gate [find_one {^u_resp\.u_gate_result\.}]
set load_net [[$result_gate findITerm GATE] getNet]
set and_cell [driver_of $load_net]
if {[[$and_cell getMaster] getName] ne "sg13g2_and2_1"} {
  error "eco: the result load is driven by [[$and_cell getMaster] getName], not sg13g2_and2_1"
}
set enable_flop [find_one {^u_input\.g_enable\\?\[9\\?\]\.enable_q}]
set enable_net [[$enable_flop findITerm Q] getNet]
set valid_net ""
foreach pin {A B} {
  set net [[$and_cell findITerm $pin] getNet]
  if {$net ne $enable_net} {
    set valid_net $net
  }
}
if {$valid_net eq "" || [[$and_cell findITerm A] getNet] ne $enable_net
    && [[$and_cell findITerm B] getNet] ne $enable_net} {
  error "eco: [$and_cell getName] does not join the enable flop and one other net"
}
set load_pins {}
foreach iterm [$load_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend load_pins $iterm
  }
}
if {[llength $load_pins] != 2} {
  error "eco: the result load has [llength $load_pins] loads, not the res_valid flop and the clock gate"
}
set state_flops {}
foreach bit {0 1 2} {
  lappend state_flops [find_one "^u_resp\\.res_state\\\\?\\\[$bit\\\\?\\\]"]
}
puts "eco: result load [$load_net getName] from [$and_cell getName], valid [$valid_net getName],\
  enable [$enable_net getName], [llength $load_pins] loads"

global_route -start_incremental

# result load from the valid bit, and the and2 out
foreach iterm $load_pins {
  $iterm disconnect
  $iterm connect $valid_net
}
odb::dbInst_destroy $and_cell
odb::dbNet_destroy $load_net

# no call
# res_state[i] takes winner | ~enable from a new nand2b (A_N winner, B enable). 1.0 holds no
# spare cells, so each nand2b takes the place of the filler_8 nearest its flop, in the
# filler's row and orientation, and the three sites left over are filled again below.
proc nearest_filler {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_fill_8"} {
      continue
    }
    lassign [$inst getLocation] fill_x fill_y
    set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set nand_master [$db findMaster sg13g2_nand2b_1]
set touched [list $valid_net $enable_net]
foreach flop $state_flops bit {0 1 2} {
  set d_pin [$flop findITerm D]
  set winner_net [$d_pin getNet]
  set name "u_resp.no_call_$bit"
  set cell [odb::dbInst_create $block $nand_master $name]
  set net [odb::dbNet_create $block "u_resp.no_call_d_$bit"]
  [$cell findITerm A_N] connect $winner_net
  [$cell findITerm B] connect $enable_net
  [$cell findITerm Y] connect $net
  $d_pin disconnect
  $d_pin connect $net

  set filler [nearest_filler {*}[$flop getLocation]]
  set orient [$filler getOrient]
  lassign [$filler getLocation] x y
  odb::dbInst_destroy $filler
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend touched $winner_net $net
  puts "eco: $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, drives [$flop getName] D"
}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement

# routing of the touched nets
# Only the nets whose pins changed lose their wires. Every other wire stays, although the
# router may still move a neighbour to make way.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_report $out/eco_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco: global routing overflowed (edges in $congestion_report)"
}
detailed_route -output_drc $out/eco_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
if {[file size $out/eco_drc.rpt] > 0} {
  error "eco: the router left violations, listed in $out/eco_drc.rpt"
}
check_antennas -report_file $out/eco_antenna.rpt

# fill
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_def $out/final.def
write_db $out/final.odb

# what changed
set added {}
set removed {}
set moved {}
set now_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set now_cells $name $now
  if {![dict exists $base_cells $name]} {
    lappend added "$name [lindex $now 0]"
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend moved "$name [lindex $now 0]"
  }
}
dict for {name base} $base_cells {
  if {![dict exists $now_cells $name]} {
    lappend removed "$name [lindex $base 0]"
  }
}
set channel [open $out/eco_changes.txt w]
puts $channel "added [llength $added]"
foreach line $added { puts $channel "  $line" }
puts $channel "removed [llength $removed]"
foreach line $removed { puts $channel "  $line" }
puts $channel "moved [llength $moved]"
foreach line $moved { puts $channel "  $line" }
close $channel
set added_fill [llength [lsearch -all $added {* sg13g2_fill_*}]]
set removed_fill [llength [lsearch -all $removed {* sg13g2_fill_*}]]
puts "eco: cells added [expr {[llength $added] - $added_fill}] and $added_fill fillers,\
  removed [expr {[llength $removed] - $removed_fill}] and $removed_fill fillers, moved [llength $moved]"

# parasitics, scaled per corner as in the routing stage
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $out/granite_eme_nominal.spef
write_spef $nominal
set channel [open $nominal]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
    error "eco: $nominal has no capacitance unit of 1 PF to scale"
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
timing_line final
set new_pins [get_pins {u_resp.no_call*/Y}]
report_checks -through $new_pins -path_delay max -scenes slow -digits 3 -group_path_count 3 \
  > $out/eco_setup.rpt
report_checks -through $new_pins -path_delay min -scenes fast -digits 3 -group_path_count 3 \
  > $out/eco_hold.rpt
report_checks -through [get_pins {u_resp.u_gate_result*/GATE}] -path_delay max -scenes slow \
  -digits 3 >> $out/eco_setup.rpt
