# Routing of the ECO's changed nets alone, in a scratch session

# The router moves wires of other nets to make way, even fixed or dont_touch ones. Every
# net but the changed ones is therefore turned into a special net here, its wires into
# special shapes of the same size, so that the router sees them as obstructions and keeps
# them exactly. Only the changed nets' new wiring leaves this session: flow/eco_splice.py
# copies it into the edited DEF.

set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $out/eco_edit.def

set block [ord::get_db_block]
set channel [open $out/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# held nets as special wiring
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco route: $name is not an unrouted signal net of the edited DEF"
  }
}

# global and detailed routing, on the flow's layers and settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_report $out/eco_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco route: global routing overflowed (edges in $congestion_report)"
}

# Antennas may only be cured by wire, so a violation gets a jumper to an upper layer and
# never a diode. The diode cell is named only because the command wants one.
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1
if {[file exists $out/eco_drc.rpt] && [file size $out/eco_drc.rpt] > 0} {
  error "eco route: the router left violations, listed in $out/eco_drc.rpt"
}
check_antennas -report_file $out/eco_antenna.rpt

# Only the changed nets are written out. The held nets' shapes go first, since some of their
# via patches have no width that special wiring in DEF can express.
foreach net [$block getNets] {
  if {[lsearch -exact $changed [$net getName]] < 0} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $out/eco_routed.def
