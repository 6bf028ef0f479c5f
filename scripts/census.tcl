# Placed cells by kind, from the DEF named by CENSUS_DEF, also written to CENSUS_REPORT if set

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CENSUS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_buffer {master_name} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master_name]
}

# tie nets
# A buffer fed by a tie cell, or by such a buffer, only shares the tie out, so it counts with
# the ties.
set tie_nets [dict create]
set tied [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach net [output_nets $inst] {
      dict set tie_nets $net 1
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $tied $inst] || ![is_buffer [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [input_nets $inst]
    if {[llength $inputs] == 1 && [dict exists $tie_nets [lindex $inputs 0]]} {
      dict set tied $inst 1
      foreach net [output_nets $inst] {
        dict set tie_nets $net 1
      }
      set grown 1
    }
  }
}

# kinds
# Spare cells and their own tie cells (flow/spares.tcl) are named spare_* and count apart.
set kinds {macros flops clock_gates ties clock_tree_buffers hold_buffers timing_buffers spares
  logic}
set labels [dict create macros "macros" flops "flops" clock_gates "clock gates" ties "ties" \
  clock_tree_buffers "clock tree buffers" hold_buffers "hold buffers" \
  timing_buffers "timing buffers" spares "spares" logic "logic"]
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set skipped [dict create]
set physical [dict create CORE_SPACER "fill and decap" CORE_ANTENNACELL "antenna diodes" \
  CORE_WELLTAP "taps" ENDCAP "end caps"]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type group]} {
    dict incr skipped [dict get $physical $group]
    continue
  }

  # Layout-made buffers carry SOURCE TIMING. The clock tree's drive nets of USE CLOCK, and
  # hold repair names its cells hold* or uses delay cells.
  set buffer [is_buffer $master_name]
  set clock_output 0
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      set clock_output 1
    }
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
    set kind flops
  } elseif {[string match *lgcp* $master_name]} {
    set kind clock_gates
  } elseif {[string match sg13g2_tie* $master_name] || [dict exists $tied $inst]} {
    set kind ties
  } elseif {$buffer && $clock_output} {
    set kind clock_tree_buffers
  } elseif {$buffer && ([string match hold* [$inst getName]] || [string match *dlygate* $master_name])} {
    set kind hold_buffers
  } elseif {$buffer && [$inst getSourceType] eq "TIMING"} {
    set kind timing_buffers
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# table
set total_cells 0
set total_area 0.0
foreach kind $kinds {
  incr total_cells $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
set lines [list "census of $::env(CENSUS_DEF)" [format "%-20s %8s %12s %7s" kind cells area_um2 area_%]]
foreach kind $kinds {
  set share [expr {$total_area > 0 ? 100.0 * $area($kind) / $total_area : 0.0}]
  lappend lines [format "%-20s %8d %12.1f %7.1f" [dict get $labels $kind] $count($kind) $area($kind) $share]
}
lappend lines [format "%-20s %8d %12.1f %7.1f" total $total_cells $total_area 100.0]
set left_out {}
dict for {group number} $skipped {
  lappend left_out "$number $group"
}
if {[llength $left_out]} {
  lappend lines "not counted: [join $left_out {, }]"
}

puts [join $lines \n]
if {[info exists ::env(CENSUS_REPORT)]} {
  set channel [open $::env(CENSUS_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
