# Congestion map of a placed stage, run in openroad with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(OUT_DIR)/$stage.def

# the routing stage's layers and adjustments
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion

set picture [file normalize $::env(OUT_DIR)/${stage}_congestion.png]
file delete $picture
gui::show [join [list \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Instances/StdCells/*" visible false} \
  {gui::set_display_controls "Tracks/*" visible false} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  "save_image -width 1600 $picture"] \n] false

if {![file exists $picture]} {
  error "picture: $picture was not written"
}
