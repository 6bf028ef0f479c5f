# Hand-off constraints read alone: SDC commands with plain figures, against the netlist

set sdc $::env(CHECK_SDC)
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

# plain commands only
# A variable, a procedure or a sourced file would tie the constraints to the sign-off
# installation or to the session that wrote them.
set allowed {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_case_analysis set_timing_derate set_max_fanout set_max_transition set_max_capacitance
  set_driving_cell set_input_transition set_load set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_units
}
set channel [open $sdc]
set number 0
set commands 0
set timed {}
set line ""
while {[gets $channel part] >= 0} {
  incr number
  if {$line eq ""} {
    set first $number
  }
  append line [string trim $part]
  if {[string index $line end] eq "\\"} {
    set line "[string range $line 0 end-1] "
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} {
    set line ""
    continue
  }
  # Names in braces are literal, so only what lies outside them is searched.
  set command [lindex [split $line] 0]
  regsub -all {\{[^\}]*\}} $line {{}} bare
  set inner [lmap {match name} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {set name}]
  if {$command ni $allowed} {
    fail "$sdc:$first: '$command' is not a plain constraint"
  } elseif {[string first "\$" $bare] >= 0} {
    fail "$sdc:$first: a variable is left in the line"
  } elseif {[llength [lsearch -all -inline -not -regexp $inner {^(get_\w+|all_\w+|list|current_design)$}]]} {
    fail "$sdc:$first: a command other than an object query is left in the line"
  } elseif {[regexp -nocase {signoff} $line]} {
    fail "$sdc:$first: the line names the sign-off installation"
  }
  if {$command in {set_input_delay set_output_delay set_case_analysis}} {
    foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
      foreach name $names {
        dict set timed $name 1
      }
    }
    foreach {match name} [regexp -all -inline {\[get_ports ([^\s\{\]]+)\]} $line] {
      dict set timed $name 1
    }
  }
  incr commands
  set line ""
}
close $channel
if {$commands == 0} {
  fail "$sdc: no constraint"
}

# read against the scan-inserted netlist
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design granite_eme
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
} else {
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  if {$clocks ne {clk_core clk_ring}} {
    fail "$sdc: clocks '$clocks', where clk_core and clk_ring are needed"
  }
  set open {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clocks && ![dict exists $timed $name]} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fail "$sdc: [llength $open] ports have no delay and no constant ([join [lrange [lsort -dictionary $open] 0 4] {, }] ...)"
  }
}

if {$failed} {
  exit 1
}
puts "PASS $sdc: $commands constraints read alone"
