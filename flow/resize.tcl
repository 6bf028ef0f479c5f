# Granite-EME electrical repair and placed timing

set_thread_count $::env(THREADS)

# views and placement
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $::env(OUT_DIR)/placed.def
read_sdc $::env(SDC)

# the reset trees of the placement stage stay as built
source [file join [file dirname [info script]] reset_tree.tcl]
reset_tree_keep
reset_tree_reserve

# wires
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_*}
estimate_parasitics -placement

# tie cells
# Synthesis shares each tie cell among up to eight pins through buffers. These commands and
# repair_design below put a tie cell beside every tied pin and take those buffers out, which
# leaves about 2,600 tie cells in place of 1,700 ties and buffers, and no long tie wires.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# port buffers
# Every port that switches gets a buffer of its own. The inputs under case analysis are left
# out here and buffered by repair_design below.
buffer_ports

# slew, capacitance and fanout
# The SDC and the library both set a fanout limit of 8. scan_en and test_mode are under case
# analysis in the functional mode, and -case_ports buffers them too, because they reach every
# flop and clock gate.
repair_design -case_ports -slew_margin 10 -cap_margin 10

# setup repair
# The responsibility bits fan out to every partial product of their lane's multiplies, and the
# synthesized drivers are weak for the placed loads, so the placement stage sizes them up.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1

detailed_placement
check_placement
estimate_parasitics -placement

# placed timing at the slow corner
# The report holds the 20 worst setup ends over all path groups, recovery left out.
report_worst_slack -max
report_tns
set setup_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  if {[$end check_role] eq "setup" && [llength $setup_ends] < 20} {
    lappend setup_ends $end
  }
}
sta::redirect_file_begin $::env(OUT_DIR)/resized_timing.rpt
sta::report_path_ends $setup_ends
sta::redirect_file_end
puts [format "placed timing: WNS %.3f TNS %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_def $::env(OUT_DIR)/resized.def
write_db $::env(OUT_DIR)/resized.odb
