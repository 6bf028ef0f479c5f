# Power of a final layout by class and unit, from a sign-off run's power analysis

set run $::env(SIGNOFF_RUN)
set table_file $run/power/instances.tsv
set activity_file $run/activity/activity.tcl
set spef $run/parasitics/typ_1p20V_25C.spef
set ports_sdc $run/power/ports.sdc
foreach file [list $table_file $activity_file $spef $ports_sdc $::env(BREAKDOWN_DEF)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_TYP) {
  read_liberty $lib
}
read_def $::env(BREAKDOWN_DEF)
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity_file

set block [ord::get_db_block]

# sign-off's power of each instance
# Each class below adds up the sign-off figures, so the classes sum to the sign-off total.
set signoff_power [dict create]
set total 0.0
set stream [open $table_file]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "FAIL $table_file: unexpected header '$header'"
  exit 1
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "FAIL $table_file: unparsed line '$line'"
    exit 1
  }
  dict set signoff_power [lindex $fields 0] [lindex $fields 5]
  set total [expr {$total + [lindex $fields 5]}]
}
close $stream

proc signoff_watts {inst} {
  global signoff_power table_file
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $signoff_power $name]} {
    puts "FAIL $table_file has no row for $name"
    exit 1
  }
  return [dict get $signoff_power $name]
}

# clock network: buffers, inverters and gates reached from the clock ports
set clock_cells [dict create]
set pending {}
foreach port {clk_core clk_ring} {
  lappend pending [$block findNet $port]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      dict set clock_cells $inst buffer
    } elseif {[regexp {lgcp} $master]} {
      dict set clock_cells $inst gate
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# A leaf buffer drives registers, gates or macros, a trunk buffer only other clock buffers.
# Each buffer's figure holds the switching of the wires and pins that it drives.
proc clock_class {inst} {
  global clock_cells
  if {[dict get $clock_cells $inst] eq "gate"} {
    return "clock gates"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {[$sink isInputSignal] && !([dict exists $clock_cells $load] && [dict get $clock_cells $load] eq "buffer")} {
        return "clock leaf buffers and wires"
      }
    }
  }
  return "clock trunk buffers and wires"
}

# unit of a hierarchical name, with the lanes and banks of one kind together
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)(\[[0-9]+\])?\.} $name -> unit]} {
    return $unit
  }
  return top
}

# stage register group of a register name, such as u_upd.lane.carry_p5
proc group_of {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^sg13g2_(s?dfr|sdfb|dfb|dll)} [$master getName]]}]
}

# Logic takes the unit of the registers and macros that it feeds, found through the cells after it.
set unit_memo [dict create]

proc logic_unit {inst} {
  global unit_memo
  if {[dict exists $unit_memo $inst]} {
    return [dict get $unit_memo $inst]
  }
  dict set unit_memo $inst top
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[is_register $load] || [[$load getMaster] isBlock]} {
        set unit [unit_of [string map {\\ {}} [$load getName]]]
      } else {
        set unit [logic_unit $load]
      }
      dict incr votes $unit
    }
  }
  set best top
  set most 0
  dict for {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  dict set unit_memo $inst $best
  return $best
}

# register clock pins
# The clock pin's share of a register is its power with every other pin of every register
# held still, against its power with the sign-off activity.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
set full_power [dict create]
foreach inst $registers {
  dict set full_power $inst [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
}
foreach inst $registers {
  set instance [sta::find_instance [$inst getName]]
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getSigType] eq "SIGNAL" && $port ne "CLK" && [$iterm getNet] ne "NULL"} {
      sta::set_power_pin_activity [$instance find_pin $port] 0 0
    }
  }
}

# classes
set class_power [dict create]
set class_count [dict create]
set unit_power [dict create]
set group_power [dict create]
set group_count [dict create]

proc add {table key watts} {
  upvar #0 $table dictionary
  dict set dictionary $key [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] + $watts : $watts}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^sg13g2_(fill|decap|antennanp|tap)} $cell]} {
    continue
  }
  set watts [signoff_watts $inst]
  if {[string match spare_* $name]} {
    set class "spare cells and their ties"
  } elseif {[$master isBlock]} {
    set class "SRAM macros"
  } elseif {[dict exists $clock_cells $inst]} {
    set class [clock_class $inst]
  } elseif {[is_register $inst]} {
    set full [dict get $full_power $inst]
    set still [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set share [expr {$full > 0 ? $still / $full : 0.0}]
    add class_power "register clock pins" [expr {$watts * $share}]
    add class_power "register data" [expr {$watts * (1.0 - $share)}]
    dict incr class_count "register clock pins"
    dict incr class_count "register data"
    set group [group_of $name]
    add group_power $group $watts
    dict incr group_count $group
    add unit_power [unit_of $name] $watts
    continue
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class "hold buffers"
  } elseif {[regexp {^(_[0-9]+_|.*\$.*|u_.*)$} $name] || [regexp {^sg13g2_tie} $cell]} {
    set class "logic: [logic_unit $inst]"
  } else {
    set class "repair buffers: [logic_unit $inst]"
  }
  add class_power $class $watts
  dict incr class_count $class
}

# report
set lines {}
lappend lines [format "Power by class, from %s (total %.2f mW)" $table_file [expr {$total * 1e3}]]
lappend lines [format "%-40s %8s %10s %7s" class cells mW share]
set summed 0.0
foreach class [lsort [dict keys $class_power]] {
  set watts [dict get $class_power $class]
  set summed [expr {$summed + $watts}]
  lappend lines [format "%-40s %8d %10.2f %6.1f%%" $class [dict get $class_count $class] \
    [expr {$watts * 1e3}] [expr {100.0 * $watts / $total}]]
}
lappend lines [format "%-40s %8s %10.2f" "sum of the classes" "" [expr {$summed * 1e3}]]
lappend lines ""
lappend lines "Registers by stage group (lanes and banks of one kind together)"
lappend lines [format "%-48s %8s %10s" group registers mW]
foreach group [lsort [dict keys $group_power]] {
  lappend lines [format "%-48s %8d %10.3f" $group [dict get $group_count $group] \
    [expr {[dict get $group_power $group] * 1e3}]]
}
lappend lines ""
lappend lines "Register power by unit"
foreach unit [lsort [dict keys $unit_power]] {
  lappend lines [format "%-20s %10.2f mW" $unit [expr {[dict get $unit_power $unit] * 1e3}]]
}

set report [join $lines \n]
puts $report
if {[info exists ::env(BREAKDOWN_REPORT)]} {
  set stream [open $::env(BREAKDOWN_REPORT) w]
  puts $stream $report
  close $stream
}
if {abs($summed - $total) > 1e-6 * $total} {
  puts "FAIL the classes sum to [expr {$summed * 1e3}] mW, not the sign-off total"
  exit 1
}
