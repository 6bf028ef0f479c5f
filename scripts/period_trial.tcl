# Final layout timed at a trial clk_core period, one corner a session

set period $::env(TRIAL_PERIOD)
set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_DIR)

if {![string is double -strict $period] || $period <= 0} {
  puts "FAIL TRIAL_PERIOD '$period' is no period in ns"
  exit 1
}
switch $corner {
  slow {set side max}
  fast {set side min}
  default {
    puts "FAIL TRIAL_CORNER '$corner' is neither slow nor fast"
    exit 1
  }
}

# constraints at the trial period
# Only the func period line, set core_period TRIAL_FROM (design.json's period), changes. Any
# other spelling of it would leave the copy at the design's period without a word, so the
# trial stops unless it finds the line exactly once.
set from $::env(TRIAL_FROM)
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set pattern "^\\s*set core_period [string map {. \\.} $from]\\s*\$"
set found [lsearch -all -regexp $lines $pattern]
if {[llength $found] != 1} {
  puts "FAIL $::env(SDC): found [llength $found] lines 'set core_period $from', the trial needs exactly one"
  exit 1
}
set at [lindex $found 0]
set lines [lreplace $lines $at $at [regsub [string map {. \\.} $from] [lindex $lines $at] $period]]
file mkdir $out
set sdc $out/[file rootname [file tail $::env(SDC)]]_$period.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $lines \n]
close $channel

# design
set_thread_count $::env(THREADS)
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_def $::env(TRIAL_DEF)
read_spef $::env(TRIAL_SPEF)

# functional constraints as sign-off reads them
# The port budgets ask the timer for clock arrivals while the SDC is read, and the timer then
# keeps each net's reduced model, which the later set_load does not reach. Sign-off reads the
# parasitics again after the SDC, and so do we.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TRIAL_SPEF)

# names
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc instance_of {name} {
  set at [string last / $name]
  return [expr {$at < 0 ? "" : [string range $name 0 $at-1]}]
}

proc unit_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(u_(bank|lik|upd)\[\d+\]|u_input|u_resp|u_ring|u_core_reset_sync|u_ring_reset_sync)[./]} $name -> unit]} {
    return $unit
  }
  return other
}

# Stage Pn is the register written n edges after the sample, as the register names carry
# it (_pN). The other names come from the RTL: the valid, tracker and enable bits of the
# input port are indexed by stage, the update lanes hold P5 to P8 in four slots, and the
# macros take the read side at P1 and the write side at P11.
proc stage_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set instance [instance_of $name]
  set pin [string range $name [string length $instance]+1 end]
  if {[string match *.macro $instance]} {
    return [expr {[string match A_* $pin] ? "P1" : "P11"}]
  }
  if {[string match *.icg $instance]} {
    return gate
  }
  regsub {\$.*$} $instance {} register
  switch -regexp -matchvar match -- $register {
    {_p(\d+)(\[\d+\])*$} {return P[lindex $match 1]}
    {^u_input\.(valid|g_track|g_enable)\[(\d+)\]} {return P[lindex $match 2]}
    {^u_input\.illegal_event$} {return P1}
    {\.slot\[\d+\]$} - {\.slot_count\[\d+\]$} {return P5-P8}
    {\.update_record\[\d+\]$} - {^u_resp\.res_} {return P10}
    {\.(lfsr|dither)\[\d+\]$} {return dither}
    {_sync\.stage\d$} {return sync}
    {^u_ring\.u_core\.} {return copy}
    {^u_ring\.} {return ring}
    {^spare_} {return spare}
  }
  return other
}

set stage_order {port P0 P1 P2 P3 P4 P5 P6 P7 P8 P9 P10 P11 P12 P5-P8 dither gate copy ring sync spare other}

# placement, in um between the cells' origins
set micron [[ord::get_db_block] getDbUnitsPerMicron]

proc distance {from to} {
  global micron
  lassign [[sta::sta_to_db_inst $from] getLocation] x0 y0
  lassign [[sta::sta_to_db_inst $to] getLocation] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc is_repair {instance} {
  return [regexp {^(rebuffer|split|load_slew|fanout|max_cap|max_length|wire|hold)\d+$} $instance]
}

proc fanout_of {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
}

proc clock_pin_of {instance} {
  foreach name {CLK A_CLK} {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $name"]
    if {[llength $pin]} {
      return $pin
    }
  }
  return {}
}

# A path's make-up: logic depth, buffers, wire share, the largest fanout, clock latencies.
# Cell delay counts from the launching pin, so a register's clock to output is in it.
# A pin's arrival query deletes the timer's path ends, so describe reads only the path and
# finish asks for the launching clock pin's arrival once no path end is left to read.
proc describe {end} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set clock {}
  if {![$first is_top_level_port]} {
    set clock [clock_pin_of [$first instance]]
  }
  set previous ""
  set cells 0
  set buffers 0
  set repair 0
  set buffering 0.0
  set wire 0.0
  set length 0.0
  set fanout 0
  set widest ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set origin $arrival
    } elseif {[$pin is_load]} {
      set wire [expr {$wire + $arrival - $previous}]
      if {![$pin is_top_level_port] && ![$driver is_top_level_port]} {
        set length [expr {$length + [distance [$driver instance] [$pin instance]]}]
      }
    } elseif {[$pin is_driver]} {
      incr cells
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
        set buffering [expr {$buffering + $arrival - $previous}]
        if {[is_repair [plain $instance]]} {
          incr repair
        }
      }
    }
    if {[$pin is_driver]} {
      set driver $pin
      set loads [fanout_of $pin]
      if {$loads > $fanout} {
        set fanout $loads
        set widest [plain $pin]
      }
    }
    set previous $arrival
  }
  return [dict create pin [$end pin] start [plain $first] end [plain [$end pin]] slack [ns [$end slack]] \
    cells $cells buffers $buffers repair $repair buffering $buffering wire $wire length $length origin $origin arrival $previous \
    fanout $fanout widest $widest clock $clock capture [ns [$end target_clk_delay]]]
}

# A register or macro launches at its clock pin's arrival, a port at its input delay.
proc finish {path} {
  global side
  if {[llength [dict get $path clock]]} {
    dict set path launch [get_property [dict get $path clock] arrival_${side}_rise]
  } else {
    dict set path launch [dict get $path origin]
  }
  dict set path data [expr {[dict get $path arrival] - [dict get $path launch]}]
  return $path
}

# every endpoint, with its worst path
set ends {}
set objects {}
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
  set name [plain [$end pin]]
  set role [$end check_role]
  set slack [ns [$end slack]]
  set key [list $role $name]
  if {[dict exists $ends $key] && [lindex [dict get $ends $key] 0] <= $slack} {
    continue
  }
  set start [plain [get_property $end startpoint]]
  dict set ends $key [list $slack $start]
  dict set objects $key $end
}

set channel [open $out/endpoints.tsv w]
puts $channel "role\tslack\tendpoint\tstartpoint\tunit\tstage\tstart_stage"
dict for {key value} $ends {
  lassign $key role name
  lassign $value slack start
  puts $channel [join [list $role [format %.4f $slack] $name $start [unit_of $name] [stage_of $name] [stage_of $start]] \t]
}
close $channel

# the ten worst register and port paths of the corner's own check
set checks [expr {$side eq "max" ? {setup {output setup}} : {hold {output hold}}}]
set ranked {}
dict for {key value} $ends {
  if {[lindex $key 0] in $checks} {
    lappend ranked [list [lindex $value 0] $key]
  }
}
set ranked [lsort -real -index 0 $ranked]
set worst {}
foreach item [lrange $ranked 0 9] {
  lappend worst [describe [dict get $objects [lindex $item 1]]]
}

# worst failing path from each stage to the next
set pair_worst {}
dict for {key value} $ends {
  lassign $key role name
  lassign $value slack start
  if {$role ni $checks || $slack >= 0} {
    continue
  }
  set pair "[stage_of $start] [stage_of $name]"
  if {![dict exists $pair_worst $pair] || $slack < [lindex [dict get $pair_worst $pair] 0]} {
    dict set pair_worst $pair [list $slack $key]
  }
}
set pair_paths {}
dict for {pair value} $pair_worst {
  dict set pair_paths $pair [describe [dict get $objects [lindex $value 1]]]
}

# worst recovery or removal path
set resets {}
dict for {key value} $ends {
  if {[lindex $key 0] in {recovery removal}} {
    lappend resets [list [lindex $value 0] $key]
  }
}
set resets [lsort -real -index 0 $resets]
set reset_worst {}
if {[llength $resets]} {
  set reset_worst [describe [dict get $objects [lindex $resets 0 1]]]
}

# worst path into an SRAM pin
set write_worst {}
set lowest {}
dict for {key value} $ends {
  if {[lindex $key 0] in $checks && [string match *.macro/* [lindex $key 1]]} {
    if {$lowest eq "" || [lindex $value 0] < $lowest} {
      set lowest [lindex $value 0]
      set write_worst $key
    }
  }
}
if {$lowest ne ""} {
  set write_worst [describe [dict get $objects $write_worst]]
}

# SRAM read paths, from the macros' read data to the read registers
set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *]
set read_data {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {[string match A_DOUT* [$pin port_name]]} {
      lappend read_data $pin
    }
  }
}
set reads {}
set read_worst {}
set lowest {}
foreach end [find_timing_paths -through $read_data -path_delay $side -group_path_count 100000] {
  set slack [ns [$end slack]]
  dict lappend reads [plain [[get_property $end startpoint] instance]] $slack
  if {$lowest eq "" || $slack < $lowest} {
    set lowest $slack
    set read_worst $end
  }
}
if {$lowest ne ""} {
  set read_worst [describe $read_worst]
}

# input ports to the registers they feed
set inputs {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 100000] {
  set start [plain [get_property $end startpoint]]
  regsub {\[\d+\]$} $start {} bus
  dict lappend inputs $bus [list [ns [$end slack]] [plain [$end pin]]]
}

# launch times, now that no path end is left to read
set worst [lmap path $worst {finish $path}]
dict for {pair path} $pair_paths {
  dict set pair_paths $pair [finish $path]
}
foreach name {reset_worst read_worst write_worst} {
  if {[dict size [set $name]]} {
    set $name [finish [set $name]]
  }
}

# reset trees
# From the second stage of a reset synchronizer through the test-mode mux and every buffer
# and inverter to the registers' asynchronous pins. Depth counts the buffers and inverters,
# and length adds the Manhattan distances between the cells along the way.
proc reset_tree {sync} {
  set registers {}
  set buffers {}
  set others {}
  set driver [get_pins $sync/Q]
  set pending [list [list $driver 0 0.0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] driver depth length
    set pending [lrange $pending 1 end]
    set children 0
    set sinks 0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set instance [$load instance]
      set hop [distance [$driver instance] $instance]
      set cell [$instance liberty_cell]
      set port [$load port_name]
      set output [get_pins -of_objects $instance -filter "direction == output"]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend pending [list $output [expr {$depth + 1}] [expr {$length + $hop}]]
        incr children
      } elseif {[string match sg13g2_mux2_* [$cell name]] && $port in {A0 A1}} {
        lappend pending [list $output $depth [expr {$length + $hop}]]
        incr children
      } elseif {$port in {RESET_B SET_B}} {
        dict set registers [plain $load] [list $depth $length]
        incr sinks
      } else {
        dict set others [plain $load] [$cell name]
      }
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      dict set buffers [plain $instance] [list [$cell name] $depth $children $sinks \
        [get_property $driver slew_max] [fanout_of $driver]]
    }
  }
  return [list $registers $buffers $others]
}

# report
proc table {channel title rows} {
  puts $channel ""
  puts $channel $title
  foreach row $rows {
    puts $channel $row
  }
}

proc slacks {values} {
  set failing 0
  set total 0.0
  foreach value $values {
    if {$value < 0} {
      incr failing
      set total [expr {$total + $value}]
    }
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $failing $total]
}

set report [open $out/summary.txt w]
puts $report "Trial of the final layout at clk_core $period ns, $corner corner ($side paths)"
puts $report "layout $::env(TRIAL_DEF) sha256 [lindex [exec sha256sum $::env(TRIAL_DEF)] 0]"
puts $report "parasitics $::env(TRIAL_SPEF)"
foreach lib $::env(TRIAL_LIBS) {
  puts $report "library $lib"
}
puts $report "constraints $sdc (func, propagated clocks, on-chip variation)"

set by_role {}
dict for {key value} $ends {
  dict lappend by_role [lindex $key 0] [lindex $value 0]
}
set rows [list [format "%-22s %9s %9s %9s %11s" check endpoints worst failing total]]
foreach role [lsort [dict keys $by_role]] {
  lassign [slacks [dict get $by_role $role]] count low failing total
  lappend rows [format "%-22s %9d %9.3f %9d %11.3f" $role $count $low $failing $total]
}
table $report "Slack by check (ns)" $rows

# 1.667 ns is the step from 10 ns to 8.333 ns.
if {$side eq "max"} {
  set rows {}
  foreach limit {0 0.5 1.0 1.667 2.0} {
    set count 0
    foreach slack [dict get $by_role setup] {
      if {$slack < $limit} {
        incr count
      }
    }
    lappend rows [format "below %5.3f ns: %6d" $limit $count]
  }
  table $report "Setup endpoints by slack" $rows
}

# endpoints of the corner's own check by unit and by stage
set by_unit {}
set by_stage {}
set by_pair {}
dict for {key value} $ends {
  lassign $key role name
  if {$role ni $checks} {
    continue
  }
  lassign $value slack start
  dict lappend by_unit [unit_of $name] [list $slack $name $start]
  dict lappend by_stage [stage_of $name] [list $slack $name $start]
  if {$slack < 0} {
    dict lappend by_pair "[stage_of $start] [stage_of $name]" [list $slack $name $start]
  }
}

proc group_rows {groups order {width 16}} {
  set rows [list [format "%-${width}s %9s %9s %9s %11s  %s" group endpoints worst failing total "worst endpoint <- startpoint"]]
  foreach group $order {
    if {![dict exists $groups $group]} {
      continue
    }
    set items [lsort -real -index 0 [dict get $groups $group]]
    lassign [slacks [lmap item $items {lindex $item 0}]] count low failing total
    lassign [lindex $items 0] slack name start
    lappend rows [format "%-${width}s %9d %9.3f %9d %11.3f  %s <- %s" $group $count $low $failing $total $name $start]
  }
  return $rows
}

table $report "[lindex $checks 0] and [lindex $checks 1] by unit of the endpoint (ns)" \
  [group_rows $by_unit [lsort -dictionary [dict keys $by_unit]]]
table $report "[lindex $checks 0] and [lindex $checks 1] by stage of the endpoint (ns)" [group_rows $by_stage $stage_order]
set pairs {}
foreach from $stage_order {
  foreach to $stage_order {
    if {[dict exists $by_pair "$from $to"]} {
      lappend pairs "$from $to"
    }
  }
}
if {[llength $pairs]} {
  table $report "Failing endpoints by start stage and end stage (ns)" [group_rows $by_pair $pairs]
} else {
  table $report "Failing endpoints by start stage and end stage" [list none]
}

proc path_rows {paths} {
  set rows [list [format "%7s %6s %5s %7s %6s %9s %5s %6s %6s %6s %7s  %s" slack data cells buffers repair buffering wire length \
    fanout launch capture "startpoint -> endpoint"]]
  foreach path $paths {
    dict with path {
      lappend rows [format "%7.3f %6.3f %5d %7d %6d %9.3f %4.1f%% %6.0f %6d %6.3f %7.3f  %s (%s) -> %s (%s)" $slack $data $cells \
        $buffers $repair $buffering [expr {$data > 0 ? 100.0 * $wire / $data : 0}] $length $fanout $launch $capture \
        $start [stage_of $start] $end [stage_of $end]]
    }
  }
  return $rows
}

table $report "Ten worst paths: data path delay from the launching clock pin, cells after the launch, buffers and\
inverters among them, those named by repair and their delay, the wires' own share of the data path delay, length\
from cell to cell (um), largest fanout, launch and capture clock latency (ns)" [path_rows $worst]
set rows {}
foreach path $worst {
  lappend rows "[dict get $path end]: largest fanout at [dict get $path widest]"
}
table $report "Largest fanout on the ten worst paths" $rows
if {[llength $pairs]} {
  table $report "Worst failing path from each stage to the next, columns as above" \
    [path_rows [lmap pair $pairs {dict get $pair_paths $pair}]]
}

# SRAM clock lead over the registers' mean, midway between early and late
set mean [mean_clock_arrival clk_core]
set leads {}
foreach macro $macros {
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend leads [expr {$mean - $arrival}]
  }
}
set rows [list [format "registers' mean %.3f ns, lead over it at %d SRAM clock pins: min %.3f, mean %.3f, max %.3f ns" \
  $mean [llength $leads] [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
  [tcl::mathfunc::max {*}$leads]]]
table $report "SRAM clocks" $rows

set rows [list [format "%-28s %9s %9s %9s %11s" macro endpoints worst failing total]]
foreach macro [lsort -dictionary [dict keys $reads]] {
  lassign [slacks [dict get $reads $macro]] count low failing total
  lappend rows [format "%-28s %9d %9.3f %9d %11.3f" $macro $count $low $failing $total]
}
table $report "SRAM read paths, read data to register (ns)" $rows
if {[dict size $read_worst]} {
  table $report "Worst SRAM read path" [path_rows [list $read_worst]]
}

set sram_inputs {}
dict for {key value} $ends {
  lassign $key role name
  if {$role in $checks && [string match *.macro [instance_of $name]]} {
    set port [expr {[string match */A_* $name] ? "read side (P1)" : "write side (P11)"}]
    dict lappend sram_inputs "[instance_of $name] $port" [list [lindex $value 0] $name [lindex $value 1]]
  }
}
table $report "SRAM inputs, register to macro pin (ns)" [group_rows $sram_inputs [lsort -dictionary [dict keys $sram_inputs]] 40]
if {[dict size $write_worst]} {
  table $report "Worst path into an SRAM pin" [path_rows [list $write_worst]]
}

set rows [list [format "%-16s %9s %9s %9s %11s  %s" port paths worst failing total "worst endpoint"]]
foreach bus [lsort -dictionary [dict keys $inputs]] {
  set items [lsort -real -index 0 [dict get $inputs $bus]]
  lassign [slacks [lmap item $items {lindex $item 0}]] count low failing total
  lappend rows [format "%-16s %9d %9.3f %9d %11.3f  %s" $bus $count $low $failing $total [lindex $items 0 1]]
}
table $report "Input ports to registers (ns)" $rows
set outputs {}
dict for {key value} $ends {
  lassign $key role name
  if {$role in $checks && [string first / $name] < 0} {
    regsub {\[\d+\]$} $name {} bus
    dict lappend outputs $bus [list [lindex $value 0] $name [lindex $value 1]]
  }
}
table $report "Output ports (ns)" [group_rows $outputs [lsort -dictionary [dict keys $outputs]]]

if {[dict size $reset_worst]} {
  table $report "Worst recovery or removal path" [path_rows [list $reset_worst]]
}
set reset_slack {}
dict for {key value} $ends {
  if {[lindex $key 0] in {recovery removal}} {
    dict set reset_slack [lindex $key 1] [lindex $value 0]
  }
}
foreach sync {u_core_reset_sync.stage2$_DFF_P_ u_ring_reset_sync.stage2$_DFF_P_} {
  lassign [reset_tree $sync] registers buffers others
  set depths {}
  dict for {pin value} $registers {
    lassign $value depth length
    set slack [expr {[dict exists $reset_slack $pin] ? [dict get $reset_slack $pin] : "none"}]
    dict lappend depths $depth [list $length $slack]
  }
  set rows [list [format "%5s %9s %12s %12s %9s" depth registers "longest um" "median um" "worst"]]
  foreach depth [lsort -integer [dict keys $depths]] {
    set items [dict get $depths $depth]
    set lengths [lsort -real [lmap item $items {lindex $item 0}]]
    set timed {}
    foreach item $items {
      if {[lindex $item 1] ne "none"} {
        lappend timed [lindex $item 1]
      }
    }
    lappend rows [format "%5d %9d %12.0f %12.0f %9s" $depth [llength $items] [lindex $lengths end] \
      [lindex $lengths [expr {[llength $lengths] / 2}]] \
      [expr {[llength $timed] ? [format %.3f [tcl::mathfunc::min {*}$timed]] : "-"}]]
  }
  table $report "Reset tree of $sync: [dict size $registers] register pins, [dict size $buffers] buffers and inverters,\
[dict size $others] other loads. Registers by depth in buffers, path length and worst [expr {$side eq "max" ? "recovery" : "removal"}] slack (ns)" $rows

  set cells {}
  set branching {}
  set loads {}
  set slews {}
  dict for {name value} $buffers {
    lassign $value cell depth children sinks slew fanout
    dict incr cells $cell
    dict incr branching $children
    dict incr loads $fanout
    lappend slews $slew
  }
  set rows {}
  foreach cell [lsort -dictionary [dict keys $cells]] {
    lappend rows [format "%-16s %6d" $cell [dict get $cells $cell]]
  }
  table $report "Buffer cells of the tree" $rows
  set rows {}
  foreach children [lsort -integer [dict keys $branching]] {
    lappend rows [format "%2d buffers driven: %6d buffers" $children [dict get $branching $children]]
  }
  table $report "Buffers by the number of buffers they drive (a chain drives one, a tree several)" $rows
  set rows {}
  foreach fanout [lsort -integer [dict keys $loads]] {
    lappend rows [format "%2d loads: %6d buffers" $fanout [dict get $loads $fanout]]
  }
  table $report "Buffers by fanout" $rows
  if {[llength $slews]} {
    set slews [lsort -real $slews]
    puts $report [format "slew at the buffer outputs: median %.3f, max %.3f ns" \
      [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
  }
  if {[dict size $others]} {
    set rows {}
    dict for {pin cell} $others {
      lappend rows "$pin ($cell)"
    }
    table $report "Other loads of the tree" $rows
  }
  set units {}
  dict for {pin value} $registers {
    dict incr units [unit_of $pin]
  }
  table $report "Registers of the tree by unit" [lmap unit [lsort -dictionary [dict keys $units]] {
    format "%-20s %6d" $unit [dict get $units $unit]
  }]
}
close $report

# full reports of the worst paths
set channel [open $out/paths.rpt w]
puts $channel "Ten worst [lindex $checks 0] paths at clk_core $period ns, $corner corner"
close $channel
foreach path $worst {
  report_checks -path_delay $side -to [dict get $path pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $out/paths.rpt
}
foreach {path file} [list $reset_worst reset.rpt $read_worst sram_read.rpt $write_worst sram_input.rpt] {
  if {[dict size $path]} {
    report_checks -path_delay $side -to [dict get $path pin] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $out/$file
  }
}
report_check_types -min_period -min_pulse_width -violators -digits 3 > $out/pulse_width.rpt
set report [open $out/summary.txt a]
puts $report ""
puts $report "minimum period and pulse width violators: [expr {[file size $out/pulse_width.rpt] ? "see pulse_width.rpt" : "none"}]"

# reset assertion through the registers' clear arcs
# Both synchronizers assert their reset on a clock edge, so a cleared register's output is
# a timed signal like any other. The timer leaves the clear arcs off by default, and sign-off
# times the reset only to the reset pins. We turn the arcs on last, because they change the
# paths that every table above measured.
proc cleared_class {name} {
  if {[string first / $name] < 0} {
    regsub {\[\d+\]$} $name {} bus
    return "output $bus"
  }
  switch -regexp -- $name {
    {\.macro/B_(MEN|WEN)$} {return "SRAM write enables"}
    {\.macro/B_} {return "SRAM write address and data"}
    {\.macro/A_(MEN|REN)$} {return "SRAM read enables"}
    {\.macro/A_} {return "SRAM read address"}
    {/GATE$} {return "clock gate enables"}
    {/SCD$} {return "scan data inputs"}
  }
  return "register data inputs"
}

sta::set_preset_clr_arcs_enabled 1
set cleared {}
set cleared_pins {}
foreach sync {u_core_reset_sync.stage2$_DFF_P_ u_ring_reset_sync.stage2$_DFF_P_} {
  foreach end [find_timing_paths -from [get_cells $sync] -path_delay $side -group_path_count 100000] {
    if {[$end check_role] in {recovery removal}} {
      continue
    }
    set name [plain [$end pin]]
    set group "[lindex [split $sync .] 0] [cleared_class $name]"
    set slack [ns [$end slack]]
    dict lappend cleared $group [list $slack $name $sync]
    if {![dict exists $cleared_pins $group] || $slack < [lindex [dict get $cleared_pins $group] 0]} {
      dict set cleared_pins $group [list $slack [$end pin] $sync]
    }
  }
}
table $report "Reset assertion through the registers' clear arcs, by endpoint (ns)" \
  [group_rows $cleared [lsort -dictionary [dict keys $cleared]] 48]
close $report
set channel [open $out/reset_assertion.rpt w]
puts $channel "Worst path of each class from a reset synchronizer through a clear arc at clk_core $period ns, $corner corner"
close $channel
dict for {group value} $cleared_pins {
  report_checks -path_delay $side -from [get_cells [lindex $value 2]] -to [lindex $value 1] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/reset_assertion.rpt
}

puts "period trial: $period ns at $corner, summary in $out/summary.txt"
