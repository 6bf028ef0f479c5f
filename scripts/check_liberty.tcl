# Port timing of a block timing view against sign-off's port slack at the same corner

set corner $::env(CORNER)
set view $::env(VIEW_LIB)
set run $::env(SIGNOFF_RUN)
set below $::env(BELOW_SHARE)
set above $::env(ABOVE_SHARE)
set work $::env(WORK_DIR)
file mkdir $work
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

# sign-off's own run of the same layout
package require json
set channel [open $run/report.json]
set report [json::json2dict [read $channel]]
close $channel
set signed [dict get $report inputs $::env(ROUTED_DEF)]
if {$signed ne $::env(ROUTED_SHA256)} {
  error "$run timed another layout (final.def $signed)"
}
set folders [glob -nocomplain -type d $run/timing/func/${corner}_*]
if {[llength $folders] != 1} {
  error "$run holds no single func timing folder for the $corner corner"
}
set folder [lindex $folders 0]

# Sign-off's slack of each port: outputs as endpoints, inputs as the start of the worst
# path into the register that they feed.
set channel [open $folder/sta.tsv]
set signoff {}
set latency {}
set rows 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields kind side role is_port slack end start
      if {$is_port} {
        set port $end
      } elseif {[string first / $start] < 0} {
        set port $start
      } else {
        continue
      }
      set roles {setup setup hold hold {output setup} setup {output hold} hold recovery recovery removal removal}
      if {![dict exists $roles $role]} {
        error "$folder/sta.tsv: unknown check '$role'"
      }
      set check [dict get $roles $role]
      if {![dict exists $signoff $port $check] || $slack < [dict get $signoff $port $check]} {
        dict set signoff $port $check $slack
      }
      incr rows
    }
    reference {
      lassign $fields kind clock pin mean
      dict set latency $pin $mean
    }
  }
}
close $channel
if {!$rows || ![dict size $latency]} {
  error "$folder/sta.tsv has no slack or no reference rows"
}

# the view inside a chip of one instance
# The ports come from the netlist of the same build, and every port of the chip drives or
# takes exactly one pin of the block.
set channel [open $::env(VIEW_NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
set wrapper $work/chip_$corner.v
set channel [open $wrapper w]
puts $channel "module chip ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  granite_eme u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel endmodule
close $channel

foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $view
read_verilog $wrapper
link_design chip

# sign-off's constraints on the chip's ports
# Each budget counts from the reference register's clock arrival. The view knows no inner
# pin, so the budget is moved to the clock port by that register's mean arrival, scaled by
# the derate of the side that sign-off takes for it. The derates themselves stay out,
# because the view's arcs already hold them.
set channel [open $folder/effective.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
# sign-off writes the file in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
set derate {early 1.0 late 1.0}
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    dict set derate $side $factor
  }
}
set budgets 0
set bounded {}
set insertion {}
foreach line [split $text \n] {
  if {[lindex [split $line] 0] eq "set_max_delay" && [regexp -- {-from (.*)} $line -> from]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      dict set bounded $name 1
    }
  }
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_case_analysis}} {
    eval $line
  } elseif {$command in {set_input_delay set_output_delay}} {
    if {![regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command value before pin after]} {
      error "cannot read '$line' in $folder/effective.sdc"
    }
    if {![dict exists $latency $pin]} {
      error "sta.tsv gives no arrival for the reference pin $pin"
    }
    set mean [dict get $latency $pin]
    if {![regexp {get_ports \{([^\}]*)\}} $after -> port]} {
      error "cannot read the port of '$line' in $folder/effective.sdc"
    }
    dict set insertion $port $mean
    set late [expr {[string match "* -max *" " $before "] }]
    if {$command eq "set_input_delay"} {
      set shift [expr {$mean * [dict get $derate [expr {$late ? "late" : "early"}]]}]
    } else {
      set shift [expr {-$mean * [dict get $derate [expr {$late ? "early" : "late"}]]}]
    }
    eval $command [expr {$value + $shift}] $before $after
    incr budgets
  }
}
if {!$budgets} {
  error "$folder/effective.sdc has no port budget"
}

# compare
# The view may be pessimistic by up to the share BELOW of the clock's mean insertion, because
# sign-off credits the part of the tree that the port's register shares with the reference
# register, which a view cannot carry. It may be optimistic by up to the share ABOVE, because
# the reference register's early and late arrivals spread a little wider than the derates.
set compared 0
puts [format "%-18s %-6s %10s %10s %8s %16s" port check view_ns signoff_ns diff_ns window_ns]
foreach port [lsort -dictionary [dict keys $signoff]] {
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    fail "$port: sign-off times a port that the chip does not have"
    continue
  }
  if {[dict exists $bounded $port]} {
    puts "SKIP $port: sign-off bounds it with set_max_delay from the pin, which a view cannot carry"
    continue
  }
  set object [lindex $object 0]
  foreach check [dict keys [dict get $signoff $port]] {
    if {$check ni {setup hold}} {
      fail "$port: sign-off times its $check, which this check does not compare"
    }
  }
  foreach check {setup hold} side {max min} {
    if {![dict exists $signoff $port $check]} {
      continue
    }
    set expected [dict get $signoff $port $check]
    set found [get_property $object slack_$side]
    if {![string is double -strict $found] || abs($found) > 1e20} {
      fail "$port $check: sign-off gives $expected ns, the view times no such path"
      continue
    }
    if {![dict exists $insertion $port]} {
      fail "$port $check: sign-off sets no budget on the port"
      continue
    }
    set mean [dict get $insertion $port]
    set low [expr {$expected - $below * $mean}]
    set high [expr {$expected + $above * $mean}]
    set diff [expr {$found - $expected}]
    puts [format "%-18s %-6s %10.3f %10.3f %+8.3f %7.3f to %+.3f" $port $check $found $expected $diff \
      [expr {-$below * $mean}] [expr {$above * $mean}]]
    incr compared
    if {$found < $low || $found > $high} {
      fail [format "%s %s: the view gives %.3f ns of slack, sign-off %.3f ns (%+.3f, outside %.3f to %+.3f)" \
        $port $check $found $expected $diff [expr {-$below * $mean}] [expr {$above * $mean}]]
    }
  }
}
if {$compared == 0} {
  error "no port slack to compare"
}
if {$failed} {
  exit 1
}
puts [format "PASS %s: %d port checks within their windows of sign-off at %s" $view $compared [file tail $folder]]
