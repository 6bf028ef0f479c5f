# Close-up of the release 1.1 ECO cells, run in openroad with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(OUT_DIR)/final.def

# The view is the box around the new cells and the res_state flops they drive, with a margin
# of 12 um, and the new cells are highlighted.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_resp.no_call_* $name] || [string match {u_resp.res_state*} $name]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 6} {
  error "picture: [llength $cells] ECO cells and res_state flops found, not 6"
}
set units [$block getDefUnits]
set box {1e12 1e12 -1e12 -1e12}
foreach inst $cells {
  set bbox [$inst getBBox]
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
    [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
}
lassign $box x0 y0 x1 y1
set margin [expr {12 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

set picture [file normalize $::env(OUT_DIR)/eco_cells.png]
file delete $picture
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Tracks/*" visible false} \
  {select -type Inst -name u_resp.no_call_* -highlight 0} \
  "save_image -area {$area} -width 1000 $picture"] \n] false

if {![file exists $picture]} {
  error "picture: $picture was not written"
}
