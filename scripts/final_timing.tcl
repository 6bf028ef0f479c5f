# Final layout's timing with the cell library that the layout stages read, one corner a session
#
# Sign-off times the layout with the flow platform's Liberty. This times it with the kit's,
# on the layout's own extraction and with the SDC as written (no layout reserve): setup and
# recovery at slow, hold and removal at slow and fast. A line starting PASS or FAIL gives
# each figure; any negative slack fails.

set_thread_count $::env(THREADS)

set corner $::env(FINAL_CORNER)
switch $corner {
  slow {set libs $::env(LIBS_SLOW)}
  fast {set libs $::env(LIBS_FAST)}
  default {
    puts "FAIL unknown corner '$corner'"
    exit 1
  }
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
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

# functional constraints as sign-off reads them; the parasitics are read again after the SDC
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(FINAL_SPEF)
sta::set_recovery_removal_checks_enabled 1

# worst slack and count of failing endpoints by check
proc worst_by_role {side} {
  set worst [dict create]
  set failing [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    set slack [$end slack]
    if {![string is double -strict $slack]} {
      puts "FAIL no slack at [get_full_name [$end pin]]"
      exit 1
    }
    set slack [expr {$slack * 1e9}]
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
    if {$slack < 0} {
      dict incr failing $role
    }
  }
  return [list $worst $failing]
}

set failed 0
set channel [open $::env(FINAL_OUT) w]
foreach side {max min} {
  if {$corner eq "fast" && $side eq "max"} {
    continue
  }
  lassign [worst_by_role $side] worst failing
  set wanted [expr {$side eq "max" ? {setup recovery} : {hold removal}}]
  foreach role $wanted {
    if {![dict exists $worst $role]} {
      puts "FAIL $corner $role: no endpoint timed"
      set failed 1
      continue
    }
    set slack [dict get $worst $role]
    set count [expr {[dict exists $failing $role] ? [dict get $failing $role] : 0}]
    set line [format "%s %-8s worst %7.3f ns, %d failing endpoints" $corner $role $slack $count]
    puts $channel $line
    if {$slack < 0} {
      puts "FAIL $line"
      set failed 1
    } else {
      puts "PASS $line"
    }
  }
}
close $channel

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 5 \
  -format full_clock_expanded -digits 3 >> $::env(FINAL_OUT)
exit $failed
