# Close-up of the release 1.3 ECO, run in openroad with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(OUT_DIR)/final.def

# The view is the box around the changed nets' cells near the spare (the spare, the old D
# driver and the illegal-repeat register), with a margin of 20 um, and the changed nets are
# highlighted.
set block [ord::get_db_block]
set channel [open $::env(OUT_DIR)/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set cells {}
foreach name [list [lindex $changed 0] [lindex $changed end]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
}
if {[llength $cells] != 4} {
  error "picture: [llength $cells] pins on the old and new D nets, not 4"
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
set margin [expr {20 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]

set commands [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Tracks/*" visible false} \
  {gui::set_display_controls "Nets/Signal" visible false} \
  {gui::set_display_controls "Nets/Clock" visible false}]
foreach name $changed {
  lappend commands "select -type Net -name {$name} -highlight 0"
}
set picture [file normalize $::env(OUT_DIR)/eco_nets.png]
file delete $picture
lappend commands "save_image -area {$area} -width 1000 $picture"
gui::show [join $commands \n] false

if {![file exists $picture]} {
  error "picture: $picture was not written"
}
