# Power of a placed layout by class, before routing, at the typical corner
#
# The layout after the clock-tree stage (placement, trees and repair, no routes) is timed
# with the placement's wire estimate, and every pin takes the activity that a sign-off run
# recorded for the workload's streaming window (its activity.tcl, keyed by pin name). Pins
# that the sign-off run's netlist did not have, such as other repair buffers, take the
# activity that the timer propagates to them. The classes are those of the specification's
# power budget: clock network, registers, SRAMs and logic, with the spare cells apart.
#
# Inputs: PLACED_DEF, PLACED_ACTIVITY, PLACED_LIBS (typical), PLACED_REPORT, SDC, the LEFs.

set_thread_count $::env(THREADS)

foreach file [list $::env(PLACED_DEF) $::env(PLACED_ACTIVITY)] {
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
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
estimate_parasitics -placement

# the recorded activity; the file sets ::so::activity and applies it to the pins it names
namespace eval ::so {}
source $::env(PLACED_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  puts "FAIL $::env(PLACED_ACTIVITY) holds no activity"
  exit 1
}

set block [ord::get_db_block]

# clock network: buffers, inverters and gates reached from the clock ports
set clock_cells [dict create]
set pending [list [$block findNet clk_core] [$block findNet clk_ring]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_|lgcp} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set classes {"clock network" registers SRAMs logic "spare cells"}
foreach class $classes {
  set power($class) 0.0
  set cells($class) 0
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^sg13g2_(fill|decap|antennanp|tap)} $cell]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    set class "spare cells"
  } elseif {[$master isBlock]} {
    set class SRAMs
  } elseif {[dict exists $clock_cells $inst]} {
    set class "clock network"
  } elseif {[regexp {^sg13g2_(s?dfr|sdfb|dfb|dll)} $cell]} {
    set class registers
  } else {
    set class logic
  }
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  if {![string is double -strict $watts]} {
    puts "FAIL no power for $name"
    exit 1
  }
  set power($class) [expr {$power($class) + $watts}]
  incr cells($class)
  set total [expr {$total + $watts}]
}
if {$total <= 0.0} {
  puts "FAIL the placed layout draws no power"
  exit 1
}

set lines {}
lappend lines "Power at placement by class, typical corner, placement wire estimate"
lappend lines "layout $::env(PLACED_DEF)"
lappend lines "activity $::env(PLACED_ACTIVITY) ([array size ::so::activity] pins and ports)"
lappend lines [format "%-16s %8s %10s %7s" class cells mW share]
foreach class $classes {
  lappend lines [format "%-16s %8d %10.2f %6.1f%%" $class $cells($class) [expr {$power($class) * 1e3}] \
    [expr {100.0 * $power($class) / $total}]]
}
lappend lines [format "%-16s %8s %10.2f" total "" [expr {$total * 1e3}]]
set report [join $lines \n]
puts $report
set stream [open $::env(PLACED_REPORT) w]
puts $stream $report
close $stream
