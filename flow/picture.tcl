# Picture of the final block, or of PICTURE_STAGE, run in openroad with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "final"}]
read_def $::env(OUT_DIR)/$stage.def

# Display controls act only inside the viewer, so the commands run there and the viewer
# closes when they are done. Cells, macros and pins show best without the straps and tracks.
set picture [file normalize $::env(OUT_DIR)/$stage.png]
file delete $picture
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Tracks/*" visible false} \
  "save_image -width 1600 $picture"] \n] false

if {![file exists $picture]} {
  error "picture: $picture was not written"
}
