# Reset assertion through the registers' clear arcs, at the slow corner, one library a session
#
# Both reset synchronizers assert their reset on a clock edge (specification, section Clocks,
# resets and modes), so a register cleared by the core reset changes its output in the cycle
# after that edge, and what it drives must settle like any other timed signal. The timer
# leaves the clear arcs off by default, and sign-off times the reset only as far as the reset
# pins. This check turns the arcs on and times every path from the core synchronizer's second
# stage through a clear arc, with the functional constraints:
#
#   - the result ports (res_valid, res_state, res_resp, res_well) reach their reset value
#     within the 4.0 ns output budget of the cycle after the reset acts;
#   - the SRAM write enables, write address and data, and read enables settle before the
#     next edge at the macro.
#
# Each of those seven classes must have at least one path and no negative slack. The other
# endpoints (registers that the reset empties, clock gate enables, the SRAM read address) are
# reported and not judged. The check also gives the latency and slew of the reset tree from
# the synchronizer's clock pin to each reset pin, and fails where the latency exceeds
# RESET_LATENCY_AIM. The report is RESET_OUT; lines starting PASS or FAIL give the result.

set_thread_count $::env(THREADS)

set library $::env(RESET_LIBRARY)
set out $::env(RESET_OUT)
define_corners slow
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_def $::env(RESET_DEF)
read_spef $::env(RESET_SPEF)

# functional constraints as sign-off reads them; the parasitics are read again after the SDC,
# whose port budgets ask the timer for clock arrivals
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(RESET_SPEF)
sta::set_preset_clr_arcs_enabled 1

set period [get_property [get_clocks clk_core] period]

proc plain {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# class of an endpoint, and whether it is judged
proc endpoint_class {name} {
  if {[string first / $name] < 0} {
    foreach bus {res_valid res_state res_resp res_well} {
      if {[regexp "^${bus}(\\\[\\d+\\\])?\$" $name]} {
        return [list $bus 1]
      }
    }
    regsub {\[\d+\]$} $name {} bus
    return [list "output $bus" 0]
  }
  switch -regexp -- $name {
    {\.macro/B_(MEN|WEN)$} {return {"SRAM write enables" 1}}
    {\.macro/B_(ADDR|DIN|BM)\[\d+\]$} {return {"SRAM write address and data" 1}}
    {\.macro/A_(MEN|REN)$} {return {"SRAM read enables" 1}}
    {\.macro/A_} {return {"SRAM read address and other read-port pins" 0}}
    {\.macro/B_} {return {"SRAM other write-port pins" 0}}
    {/GATE$} {return {"clock gate enables" 0}}
    {/SCD$} {return {"scan data inputs" 0}}
  }
  return {"register data inputs" 0}
}

set judged_classes {res_valid res_state res_resp res_well "SRAM write enables" \
  "SRAM write address and data" "SRAM read enables"}

set sync {u_core_reset_sync.stage2$_DFF_P_}
if {[llength [get_cells -quiet $sync]] != 1} {
  puts "FAIL no register $sync in $::env(RESET_DEF)"
  exit 1
}

# the tree from the synchronizer to the reset pins
# The delay of each reset pin's falling edge after the synchronizer's clock pin, and its
# slew, over the pins that the core reset reaches through buffers alone. The latency is
# judged against its aim (specification, section Speed grade, Reset trees).
set aim $::env(RESET_LATENCY_AIM)
set stage2_clock [get_property [get_pins "$sync/CLK"] arrival_max_rise]
set tree_pins {}
set pending [list [get_nets -of_objects [get_pins "$sync/Q"]]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      lappend tree_pins $pin
    } elseif {[regexp {^sg13g2_(buf_\d+|mux2_\d+)$} $master]} {
      set out_pin [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -of_objects $out_pin]
      if {![dict exists $seen [get_full_name $next]]} {
        dict set seen [get_full_name $next] 1
        lappend pending $next
      }
    }
  }
}
set latencies {}
set slews {}
foreach pin $tree_pins {
  set arrival [get_property $pin arrival_max_fall]
  set slew [get_property $pin slew_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    puts "FAIL no reset arrival at [plain $pin]"
    exit 1
  }
  lappend latencies [expr {$arrival - $stage2_clock}]
  lappend slews $slew
}
if {[llength $tree_pins] == 0} {
  puts "FAIL no reset pin found behind $sync"
  exit 1
}
set latencies [lsort -real $latencies]
set tree_min [lindex $latencies 0]
set tree_max [lindex $latencies end]
set tree_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set tree_slew [tcl::mathfunc::max {*}$slews]
set tree_line [format "core reset tree: %d reset pins, %.3f to %.3f ns after the synchronizer's clock pin (mean %.3f), skew %.3f ns, slew at most %.3f ns" \
  [llength $tree_pins] $tree_min $tree_max $tree_mean [expr {$tree_max - $tree_min}] $tree_slew]
set tree_failed [expr {$tree_max > $aim}]
puts [format "%s %s: %s; aim %.3f ns" [expr {$tree_failed ? "FAIL" : "PASS"}] $library $tree_line $aim]

set classes [dict create]
set worst [dict create]
foreach end [find_timing_paths -from [get_cells $sync] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  if {[$end check_role] in {recovery removal}} {
    continue
  }
  set name [plain [$end pin]]
  lassign [endpoint_class $name] class judged
  set slack [$end slack]
  if {![string is double -strict $slack]} {
    puts "FAIL no slack at $name"
    exit 1
  }
  set slack [expr {$slack * 1e9}]
  dict lappend classes $class $slack
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $name [$end pin]]
  }
}

set failed $tree_failed
set channel [open $out w]
puts $channel "Reset assertion from the core reset synchronizer through the registers' clear arcs"
puts $channel [format "clk_core %.3f ns, slow corner, %s library, parasitics %s" \
  $period $library $::env(RESET_SPEF)]
puts $channel [format "%s; aim %.3f ns" $tree_line $aim]
puts $channel [format "%-44s %7s %9s %9s  %s" class paths worst_ns judged worst_endpoint]
set rows {}
foreach class [lsort -dictionary [dict keys $classes]] {
  lappend rows $class
}
foreach class $judged_classes {
  if {$class ni $rows} {
    lappend rows $class
  }
}
foreach class $rows {
  set judged [expr {$class in $judged_classes}]
  if {![dict exists $classes $class]} {
    puts $channel [format "%-44s %7d %9s %9s  %s" $class 0 - yes "no path found"]
    puts "FAIL $library: $class: no path from the core reset through a clear arc"
    set failed 1
    continue
  }
  lassign [dict get $worst $class] slack name
  set count [llength [dict get $classes $class]]
  puts $channel [format "%-44s %7d %9.3f %9s  %s" $class $count $slack [expr {$judged ? "yes" : "no"}] $name]
  if {$judged} {
    if {$slack < 0} {
      puts [format "FAIL %s: %s: slack %.3f ns at %s" $library $class $slack $name]
      set failed 1
    } else {
      puts [format "PASS %s: %s: %d paths, worst slack %.3f ns at %s" $library $class $count $slack $name]
    }
  }
}
close $channel

# the worst path of each judged class
foreach class $judged_classes {
  if {[dict exists $worst $class]} {
    report_checks -path_delay max -from [get_cells $sync] -to [lindex [dict get $worst $class] 2] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out
  }
}
exit $failed
