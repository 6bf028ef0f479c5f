# ECO: database, parasitics and timing of the spliced layout

set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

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
read_def $out/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]

# checks of the spliced layout
check_placement
check_antennas -report_file $out/eco_final_antenna.rpt
write_db $out/final.odb

# parasitics, scaled per corner as in the routing stage
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $out/granite_eme_eco_nominal.spef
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

# timing of the whole layout and through the spare
puts [format "eco final: setup WNS %.3f at slow, hold WNS %.3f at fast, %.3f at slow,\
  violations: slew %d, capacitance %d, fanout %d" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::worst_slack -min -corner slow] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set channel [open $out/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
file delete $out/eco_setup.rpt $out/eco_hold.rpt
foreach name $changed {
  if {[llength [get_nets -quiet $name]] == 0} {
    error "eco: changed net $name is not in the spliced layout"
  }
}

# the spare's paths
# Each input of the spare is reported on its own, setup at slow and hold at fast, with the
# capacitance of every changed net.
set spare_name [string trim [read [open $out/eco_spare.txt]]]
set spare [get_cells $spare_name]
foreach pin [get_pins -of_objects $spare -filter "direction == input"] {
  report_checks -through $pin -path_delay max -corner slow -digits 3 -fields {slew cap fanout} \
    >> $out/eco_setup.rpt
  report_checks -through $pin -path_delay min -corner fast -digits 3 -fields {slew cap fanout} \
    >> $out/eco_hold.rpt
}
file delete $out/eco_nets.rpt
foreach name $changed {
  report_net -digits 3 [get_nets $name] >> $out/eco_nets.rpt
}
