# Spare cells for later metal-only changes

# The dont_touch mark lives in this stage's database only, since the later stages read DEF.
# They keep the spares as they are because the spares are fixed and on no timed path.

# kind, library cell and count of each group
set spare_kinds {
  nand2b sg13g2_nand2b_1   3
  nand2  sg13g2_nand2_1    2
  nor2   sg13g2_nor2_1     2
  inv    sg13g2_inv_1      2
  mux2   sg13g2_mux2_1     2
  flop   sg13g2_sdfrbpq_1  2
}
set spare_tie sg13g2_tielo

# Regions, each with the registers that place its group: a unit by its name prefix, and the
# result register of u_resp on its own.
set spare_regions {
  input  u_input.
  bank0  u_bank[0].
  bank1  u_bank[1].
  bank2  u_bank[2].
  bank3  u_bank[3].
  bank4  u_bank[4].
  lik0   u_lik[0].
  lik1   u_lik[1].
  lik2   u_lik[2].
  lik3   u_lik[3].
  lik4   u_lik[4].
  resp   u_resp.
  result u_resp.res_
  upd0   u_upd[0].
  upd1   u_upd[1].
  upd2   u_upd[2].
  upd3   u_upd[3].
  upd4   u_upd[4].
  ring   u_ring.
}

# An instance's name as the RTL writes it, without the escapes before brackets.
proc spare_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The anchor of each region: the register nearest the middle of the densest cluster of the
# region's registers, the most of them in a window of three by three bins of 50 um.
proc spare_anchors {regions} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr {50 * $dbu}]
  set points [dict create]
  foreach cell [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set name [spare_plain_name $inst]
    foreach {region prefix} $regions {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lassign [$inst getLocation] x y
        dict lappend points $region [list $x $y $name]
      }
    }
  }
  set anchors [dict create]
  foreach {region prefix} $regions {
    if {![dict exists $points $region]} {
      error "spares: no register found for region $region (prefix $prefix)"
    }
    set list [dict get $points $region]
    set bins [dict create]
    foreach point $list {
      set key [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]]
      dict lappend bins $key $point
    }
    set best_count 0
    set cluster {}
    dict for {key members} $bins {
      lassign $key i j
      set window {}
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          set near [list [expr {$i + $di}] [expr {$j + $dj}]]
          if {[dict exists $bins $near]} {
            lappend window {*}[dict get $bins $near]
          }
        }
      }
      if {[llength $window] > $best_count} {
        set best_count [llength $window]
        set cluster $window
      }
    }
    set mean_x 0.0
    set mean_y 0.0
    foreach point $cluster {
      set mean_x [expr {$mean_x + double([lindex $point 0]) / [llength $cluster]}]
      set mean_y [expr {$mean_y + double([lindex $point 1]) / [llength $cluster]}]
    }
    set best ""
    set best_distance 0.0
    foreach point $cluster {
      lassign $point x y name
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    dict set anchors $region $best
    puts [format "spares: region %-6s %5d registers, %4d in the densest cluster, %s at %s um" \
      $region [llength $list] $best_count [lindex $best 2] [format "%.1f %.1f" \
      [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]]
  }
  return $anchors
}

# The free site nearest to (x, y) for a cell of the given width, as {row x}, or "". occupied
# holds the taken x spans of each row's y.
proc spare_free_spot {rows occupied width x y} {
  set by_distance {}
  foreach row $rows {
    lappend by_distance [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
  }
  set best ""
  set best_cost 0
  foreach item [lsort -integer -index 0 $by_distance] {
    lassign $item dy row
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set free {}
    set start $x0
    foreach span [lsort -integer -index 0 [dict get $occupied [$box yMin]]] {
      lassign $span a b
      if {$a > $start} {
        lappend free [list $start [expr {min($a, $x1)}]]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
    foreach interval $free {
      lassign $interval a b
      # first and last site that fit the cell
      set first [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
      set at [expr {min(max($want, $first), $last)}]
      set cost [expr {abs($at + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $at]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Creates the spare groups at their regions' registers as the global placement put them, with
# their inputs tied and set dont_touch. Legalization then moves them as little as any cell,
# and spares_fix holds them in place for the later stages. In 1.2 the spares were fixed at
# the places of a first global placement and a second one ran around them, which on the
# 6.4 mm2 die left two groups 130 and 210 um from their nearest register.
proc spares_place {} {
  global spare_kinds spare_tie spare_regions
  set db [ord::get_db]
  set block [ord::get_db_block]
  set anchors [spare_anchors $spare_regions]

  set rows [$block getRows]
  set occupied [dict create]
  foreach row $rows {
    dict set occupied [[$row getBBox] yMin] {}
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  # Each spare has a tie cell of its own on its right, so that its inputs join it on a short
  # wire and a change frees them without touching another spare. The widest cells go
  # nearest the anchor.
  set tie_master [$db findMaster $spare_tie]
  set tie_width [$tie_master getWidth]
  set cells {}
  foreach {kind master_name number} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no library cell $master_name"
    }
    for {set n 0} {$n < $number} {incr n} {
      lappend cells [list $kind $n $master [$master getWidth]]
    }
  }
  set cells [lsort -integer -decreasing -index 3 $cells]
  set count 0
  set names {}
  foreach {region prefix} $spare_regions {
    lassign [dict get $anchors $region] x y
    foreach cell $cells {
      lassign $cell kind n master width
      set name "spare_${region}_${kind}_$n"
      set spot [spare_free_spot $rows $occupied [expr {$width + $tie_width}] $x $y]
      if {$spot eq ""} {
        error "spares: no free site for $name"
      }
      lassign $spot row at
      set row_y [[$row getBBox] yMin]
      dict lappend occupied $row_y [list $at [expr {$at + $width + $tie_width}]]

      set inst [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set net [odb::dbNet_create $block "${name}_tie_lo"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      foreach placed [list $inst $tie] left [list $at [expr {$at + $width}]] {
        $placed setOrient [$row getOrient]
        $placed setLocation $left $row_y
        $placed setPlacementStatus PLACED
        lappend names [$placed getName]
      }
      lappend names [$net getName]
      incr count
    }
  }
  set_dont_touch $names
  puts "spares: $count spare cells in [expr {[llength $spare_regions] / 2}] groups"
}

proc spares_fix {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Reports how near each group lies to its region's registers once the flow has placed them.
proc spares_report {} {
  global spare_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> region]} {
      dict lappend centres $region [$inst getLocation]
    }
  }
  set registers [lmap cell [all_registers -edge_triggered] {sta::sta_to_db_inst $cell}]
  foreach {region prefix} $spare_regions {
    set x 0.0
    set y 0.0
    set points [dict get $centres $region]
    foreach point $points {
      set x [expr {$x + double([lindex $point 0]) / $dbu / [llength $points]}]
      set y [expr {$y + double([lindex $point 1]) / $dbu / [llength $points]}]
    }
    set count 0
    set near_50 0
    set near_100 0
    set nearest ""
    foreach inst $registers {
      set name [spare_plain_name $inst]
      if {![string equal -length [string length $prefix] $prefix $name]} {
        continue
      }
      lassign [$inst getLocation] rx ry
      set distance [expr {abs(double($rx) / $dbu - $x) + abs(double($ry) / $dbu - $y)}]
      incr count
      incr near_50 [expr {$distance < 50}]
      incr near_100 [expr {$distance < 100}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    puts [format "spares: group %-6s at %.1f %.1f um, nearest register %.1f um, %s" $region $x $y \
      $nearest "$near_50 within 50 um and $near_100 within 100 um of $count"]
  }
}
