# Granite-EME routing, fill and routed timing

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
read_def $::env(OUT_DIR)/cts.def
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the reset trees of the placement stage stay as built
source [file join [file dirname [info script]] reset_tree.tcl]
reset_tree_keep
reset_tree_reserve
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_*}

# layers
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries the grid and TopMetal2 is
# left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]

# global route
# Metal3 and the layers above are derated to leave the detailed router room at the pins.
# Metal2 is not. Under each TopMetal1 strap the grid's via stacks from Metal1 leave about four
# Metal2 tracks in a gcell, and with Metal2 derated (0.65, 0.6 and 0.3 were tried) one or two
# such gcells stayed one track over, although the router found free tracks in them.
# Metal3 took 0.5 up to 3.0. With the self-test's wires one Metal3 edge in bank 4 hi's pin
# channel, where no cell stands, came out one track over at 0.5 (run 32), and 0.45 gives the
# global route 10% more of that layer.
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Detailed routing must not start on a global route with overflow. The router writes the
# congestion report only where edges overflow.
set congestion_report $::env(OUT_DIR)/route_congestion.rpt
file delete $congestion_report

proc stop_on_overflow {} {
  global congestion_report
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "route: global routing overflowed (edges in $congestion_report), so detailed routing was not started"
  }
}

global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow

# repair on global routes
# Global routes show what the placement estimate cannot: detours of long nets, which broke
# the 2.5 ns slew limit in the register ring once extracted, and up to 0.2 ns less hold,
# mostly on scan paths into SCD pins. The slew margin covers the 12% that the slow corner
# adds to the capacitance. New and moved cells are routed again before the detailed route.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow
check_placement

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/route_antenna.rpt

# fill
# Plain fill only, because the decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Extraction drops the router's patches from the database, so the layout is written first.
write_def $::env(OUT_DIR)/routed.def
write_db $::env(OUT_DIR)/routed.odb

# parasitics
# The kit's extraction rules are nominal. Like sign-off, we scale the capacitance by 1.12
# for the slow corner and 0.88 for the fast one, through each SPEF's capacitance unit. The
# typical SPEF keeps the nominal values and is written for the hand-off views alone.
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(OUT_DIR)/granite_eme_nominal.spef
write_spef $nominal
set channel [open $nominal]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
    error "route: $nominal has no capacitance unit of 1 PF to scale"
  }
  set corner_spef $::env(OUT_DIR)/granite_eme_$corner.spef
  set channel [open $corner_spef w]
  puts -nonewline $channel $scaled
  close $channel
  if {$corner ne "typ"} {
    read_spef -corner $corner $corner_spef
  }
}
file delete $nominal

# routed timing
report_clock_skew -scenes slow
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -digits 3 \
  -path_group clk_core > $::env(OUT_DIR)/routed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 \
  > $::env(OUT_DIR)/routed_hold.rpt
puts [format "routed timing: setup WNS %.3f TNS %.3f at slow, hold WNS %.3f at slow, %.3f at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
