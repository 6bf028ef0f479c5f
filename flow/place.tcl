# Granite-EME global placement and scan stitching

set_thread_count $::env(THREADS)

# views and power grid
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $::env(OUT_DIR)/pdn.def
read_sdc $::env(SDC)

# wires
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# global placement
# The placer swells cells where routes would fill more than 85% of the tracks, not 100%,
# because the clock trees (about 2,900 buffers and 440 mm of wire), the reset trees and repair
# come after it. Aimed at 100%, global routing after the tree left one to three edges over the
# reserve (run 18); 90% served 2.0, and with the 8.333 ns netlist (6% more cells) and the
# reset trees it left one edge one track over at bank 4's north-west corner (run 26).
set density 0.60
global_placement -density $density -timing_driven -routability_driven -routability_target_rc_metric 0.85

# spare cells, beside the registers of their units
source [file join [file dirname [info script]] spares.tcl]
spares_place

# reset trees, from the sinks' global placement
source [file join [file dirname [info script]] reset_tree.tcl]
reset_tree_build u_core_reset_sync core_reset_tree
reset_tree_build u_ring_reset_sync ring_reset_tree

# scan chains
source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains 8 $::env(OUT_DIR)/scan_chains.txt

# legal placement
detailed_placement
check_placement
spares_fix
spares_report

# congestion estimate
# A global route that accepts overflow gives the estimate, and its table goes to the log. The
# report file is written only where edges overflow.
file delete $::env(OUT_DIR)/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/congestion.rpt

write_def $::env(OUT_DIR)/placed.def
write_db $::env(OUT_DIR)/placed.odb
