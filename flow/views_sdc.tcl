# Granite-EME constraints of the mode named by VIEW_MODE, as plain figures

set_thread_count $::env(THREADS)

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# both corners
# The reference register for the port budgets is the one nearest the mean clock arrival
# at both corners together, so the same file serves either corner.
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
read_def $::env(OUT_DIR)/final.def
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/granite_eme_final_$corner.spef
}

# the sign-off constraints of this mode, drivers included
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# write_sdc gives every budget as a number against its reference register, with no
# variable, procedure or sourced file left.
write_sdc $views/granite_eme_$mode.sdc
