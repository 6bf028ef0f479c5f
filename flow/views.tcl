# Granite-EME hand-off views for the corner named by VIEW_CORNER

set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# views of this corner alone
# With both corners loaded the fast view would get the slow clock-to-output times, which
# hides hold misses at the chip level.
switch $corner {
  slow {set libs $::env(LIBS_SLOW)}
  fast {set libs $::env(LIBS_FAST)}
  default {error "views: unknown corner '$corner'"}
}
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(OUT_DIR)/final.def

# constraints without driving cells
# A timing model counts the clock port's driving cell into every arc, and the chip puts its
# own driver there, so the set_driving_cell lines are left out of the copy that is read.
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  error "views: $::env(SDC) has no set_driving_cell line to leave out"
}
set view_sdc $::env(OUT_DIR)/views_no_driver_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/granite_eme_final_$corner.spef

# timing view and parasitics
write_timing_model -library_name granite_eme_$corner -cell_name granite_eme \
  $views/granite_eme_$corner.lib
file copy -force $::env(OUT_DIR)/granite_eme_final_$corner.spef $views/granite_eme_$corner.spef
report_checks -path_delay min_max -format slack_only

# abstract, netlist and constraints
# These do not depend on the corner and are written once, in the slow session. The abstract
# blocks every layer that the block uses, apart from the pins, so the chip routes over it on
# TopMetal2 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/granite_eme.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/granite_eme.v
  write_sdc $views/granite_eme.sdc
}
