# Clock insertion delay and skew at every register and SRAM clock pin, one corner a session

set_thread_count $::env(THREADS)

set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {set libs $::env(LIBS_SLOW)}
  fast {set libs $::env(LIBS_FAST)}
  default {error "clock report: unknown corner '$corner'"}
}
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# functional constraints as sign-off reads them, drivers and derates included
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Clock gates are no sinks: their outputs carry the clock on to the registers.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set gate 0
    foreach output $outputs {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

proc row {channel clock kind pins} {
  set times {}
  set early {}
  set late {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      error "clock report: no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($min + $max) / 2.0}]
    lappend early $min
    lappend late $max
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $channel [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f %10.3f %10.3f" $clock $kind [llength $pins] \
    $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set channel [open $::env(CLOCK_TEXT) w]
puts $channel [format "%-9s %-10s %6s %8s %8s %8s %8s %10s %10s" \
  clock sinks count min mean max skew early_min late_max]
foreach clock {clk_core clk_ring} {
  set registers {}
  set srams {}
  foreach pin [sinks $clock] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      error "clock report: no instance for [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "clock report: $clock reaches no register"
  }
  row $channel $clock registers $registers
  if {[llength $srams]} {
    row $channel $clock sram_pins $srams
  }
  row $channel $clock all [concat $registers $srams]
}
close $channel
