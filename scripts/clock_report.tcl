# Clock insertion delay, skew and edge at every register, clock gate and SRAM clock pin, one
# corner a session

set_thread_count $::env(THREADS)

set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {set libs $::env(LIBS_SLOW)}
  typ {set libs $::env(LIBS_TYP)}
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

# The kit's clock gates (sg13g2_lgcp and sg13g2_slgcp) count apart from the registers.
proc is_gate {pin} {
  return [string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc row {channel clock kind pins} {
  set times {}
  set early {}
  set late {}
  set edges {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    set edge [get_property $pin slew_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || ![string is double -strict $edge]} {
      error "clock report: no clock arrival or edge at [get_full_name $pin]"
    }
    lappend times [expr {($min + $max) / 2.0}]
    lappend early $min
    lappend late $max
    lappend edges $edge
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set edge [tcl::mathfunc::max {*}$edges]
  puts $channel [format "%-9s %-11s %6d %8.3f %8.3f %8.3f %8.3f %10.3f %10.3f %9.3f" $clock $kind [llength $pins] \
    $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $edge]
  return [list [expr {$high - $low}] $edge]
}

# Limits: the register skew aim at the slow corner, and the edge at every clock pin at the
# typical one (specification, section Compact derivative).
set skew_aim $::env(CLOCK_SKEW_AIM)
set edge_limit $::env(CLOCK_EDGE_LIMIT)
set verdicts {}

set channel [open $::env(CLOCK_TEXT) w]
puts $channel [format "%-9s %-11s %6s %8s %8s %8s %8s %10s %10s %9s" \
  clock sinks count min mean max skew early_min late_max edge_max]
foreach clock {clk_core clk_ring} {
  set registers {}
  set gates {}
  set srams {}
  # The timer counts the clock gates as no registers.
  set pins [all_registers -clock $clock -clock_pins]
  foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      error "clock report: no instance for [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend srams $pin
    } elseif {[is_gate $pin]} {
      lappend gates $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "clock report: $clock reaches no register"
  }
  lassign [row $channel $clock registers $registers] skew register_edge
  if {$corner eq "slow" && $clock eq "clk_core"} {
    lappend verdicts [expr {$skew <= $skew_aim}] \
      [format "clk_core register skew %.3f ns at slow, aim %.3f ns" $skew $skew_aim]
  }
  set gate_edge 0.0
  if {[llength $gates]} {
    set gate_edge [lindex [row $channel $clock clock_gates $gates] 1]
  }
  if {[llength $srams]} {
    row $channel $clock sram_pins $srams
  }
  row $channel $clock all [concat $registers $srams]
  if {$corner eq "typ"} {
    lappend verdicts [expr {$register_edge <= $edge_limit}] \
      [format "%s register clock pins: edge %.3f ns at typical, limit %.3f ns" $clock $register_edge $edge_limit]
    lappend verdicts [expr {$gate_edge <= $edge_limit}] \
      [format "%s clock gate clock pins (%d): edge %.3f ns at typical, limit %.3f ns" $clock \
        [llength $gates] $gate_edge $edge_limit]
  }
}
close $channel

set failed 0
foreach {ok text} $verdicts {
  puts [expr {$ok ? "PASS $text" : "FAIL $text"}]
  incr failed [expr {!$ok}]
}
if {$failed} {
  exit 1
}
