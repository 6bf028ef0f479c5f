# Granite-EME floorplan

set_thread_count $::env(THREADS)

# views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design granite_eme

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Release 2.0's outline is fixed here as whole sites and rows (specification, section Compact
# derivative): a 3:2 die of at most 6.4 mm2, with the margins of 1.x. It is not recomputed from
# the netlist, so that a later synthesis or ECO cannot move the die; the netlist's utilization
# is only reported.
set site_width 0.48
set row_height 3.78
set core_width [expr {6406 * $site_width}]
set core_height [expr {542 * $row_height}]
set margin_y 7.56
set margin_x 11.52
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: cells and macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / ($core_width * $core_height)}]]

# tracks
# The margins are multiples of both pitches, so every row edge and site lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# find the SRAMs
# Each bank unit u_bank[N] holds two wrappers, lo and hi, whatever the separators that
# synthesis writes between the levels of the name.
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set words [regexp -all -inline {[A-Za-z]+|[0-9]+} [$inst getName]]
  set bank [lindex $words [expr {[lsearch -exact $words bank] + 1}]]
  set half [lsearch -inline -regexp $words {^(lo|hi)$}]
  if {![string is integer -strict $bank] || $half eq "" || [dict exists $srams $bank $half]} {
    error "floorplan: cannot tell the bank and half of SRAM [$inst getName]"
  }
  dict set srams $bank $half $inst
}
foreach bank {0 1 2 3 4} {
  foreach half {lo hi} {
    if {![dict exists $srams $bank $half]} {
      error "floorplan: no SRAM found for u_bank\[$bank\] $half"
    }
  }
}

# SRAM placement
# An SRAM's signal pins all lie on its south edge at R0, and MX turns them north. The keep-out
# is 20 um all round and 40 um on the pin edge, as a hard placement blockage clipped to the core.
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set halo 20.0
set pin_halo 40.0

proc place_sram {inst x y orient} {
  global core_llx core_lly core_urx core_ury site_width row_height
  global sram_width sram_height halo pin_halo
  set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set south $halo
  set north $halo
  if {$orient eq "R0" || $orient eq "MY"} {
    set south $pin_halo
  } else {
    set north $pin_halo
  }
  set region [list \
    [expr {max($core_llx, $x - $halo)}] [expr {max($core_lly, $y - $south)}] \
    [expr {min($core_urx, $x + $sram_width + $halo)}] \
    [expr {min($core_ury, $y + $sram_height + $north)}]]
  create_blockage -region $region -inst [$inst getName]
}

# Banks 0 and 1 sit in the north-west and north-east corners with their pins facing south,
# banks 2 and 3 in the south corners facing north. The two macros of a pair stand one halo apart.
set pair_gap $halo
set north_y [expr {$core_ury - $sram_height}]
set south_y $core_lly
set west_x $core_llx
set east_x [expr {$core_urx - 2 * $sram_width - $pair_gap}]
set next [expr {$sram_width + $pair_gap}]
place_sram [dict get $srams 0 lo] $west_x $north_y R0
place_sram [dict get $srams 0 hi] [expr {$west_x + $next}] $north_y R0
place_sram [dict get $srams 1 lo] $east_x $north_y R0
place_sram [dict get $srams 1 hi] [expr {$east_x + $next}] $north_y R0
place_sram [dict get $srams 2 lo] $west_x $south_y MX
place_sram [dict get $srams 2 hi] [expr {$west_x + $next}] $south_y MX
place_sram [dict get $srams 3 lo] $east_x $south_y MX
place_sram [dict get $srams 3 hi] [expr {$east_x + $next}] $south_y MX

# Bank 4 splits the middle row into three equal spans: the input port to the west, the
# responsibility channel in the centre and the result register to the east. Its pins face
# north, and the free height is shared 2:3 between the band below it (lanes 2 and 3) and the
# band above it (lanes 0, 1 and 4). Facing south, with lane 4 in the south band, global
# routing overflowed at bank 4's pin channel with the 1.x routing reserve (run 18).
set span [expr {($core_width - 2 * $sram_width) / 3.0}]
set band_bottom [expr {$core_lly + $sram_height + $pin_halo}]
set band_top [expr {$core_ury - $sram_height - $pin_halo}]
set free_height [expr {$band_top - $band_bottom - $sram_height - $halo - $pin_halo}]
set middle_y [expr {$band_bottom + 0.4 * $free_height + $halo}]
place_sram [dict get $srams 4 lo] [expr {$core_llx + $span}] $middle_y MX
place_sram [dict get $srams 4 hi] [expr {$core_llx + 2 * $span + $sram_width}] $middle_y MX

# Rows, and with them the Metal1 rails, stop one halo short of every SRAM, so that no rail ends
# against an SRAM with no via up.
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Each edge takes its ports in the order written, centred on the edge, six tracks apart.
# Bus bits follow in index order.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    if {[$block findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    set matched [lsort -dictionary $matched]
    if {$matched eq ""} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc place_edge_pins {edge layer pitch patterns} {
  global die_width die_height
  set names [ports_in_order $patterns]
  set count [llength $names]
  if {$edge eq "west" || $edge eq "east"} {
    set start [expr {$die_height / 2.0 + ($count - 1) * $pitch / 2.0}]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set step [expr {-$pitch}]
  } else {
    set start [expr {$die_width / 2.0 - ($count - 1) * $pitch / 2.0}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set step $pitch
  }
  set position [expr {round($start / $pitch) * $pitch}]
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      set location [list $x $position]
    } else {
      set location [list $position $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West and east pins run north to south, north and south pins west to east.
place_edge_pins west Metal3 2.52 {
  smp_valid smp_restart smp_well* clk_core rst_core_n smp_x0* smp_x1*
}
place_edge_pins east Metal3 2.52 {
  res_valid res_state* res_well* res_resp*
}
place_edge_pins north Metal2 2.88 {
  ring_in_valid ring_in_data* clk_ring rst_ring_n ring_out_valid ring_out_data*
}
place_edge_pins south Metal2 2.88 {
  scan_en test_mode
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place on the edges"
  }
}

write_def $::env(OUT_DIR)/floorplan.def
write_db $::env(OUT_DIR)/floorplan.odb
