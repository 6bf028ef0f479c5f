# Granite-EME reset trees
#
# Each reset synchronizer's test-mode mux drives one net to every reset pin of its clock:
# 1,876 RESET_B pins for clk_core and 71 for clk_ring in the synthesized netlist. Left to
# repair, these nets became chains of up to 19 small buffers (release 2.0). Here each becomes
# a balanced tree of sized buffers, built from the sinks' global placement before
# legalization and before any repair, and kept as it is by the later stages (specification,
# section Speed grade, Reset trees).
#
# The sinks are split into groups of at most reset_leaf_size by recursive bisection along the
# longer side of their spread, each split dividing the groups, not the pins, in two, so that
# the groups come out nearly equal. A buffer goes to the centre of each group. The buffers of a
# level are grouped in the same way, at most reset_fanout to a group, until one level has no
# more than reset_fanout buffers, which the root buffer drives. The root takes the place of the
# mux's load, so the mux drives one pin. Leaves hold one pin less than the fanout limit of 8, so
# that the spare flops find a leaf with room at the clock-tree stage.

set reset_leaf_size 7
set reset_fanout 8
# buffer of each level, counted from the leaves; the last serves every level above it
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Splits items, each {x y payload}, into groups of at most size; returns a list of groups.
proc reset_tree_split {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(round(double($count) * $low_groups / $groups))}]
  return [concat \
    [reset_tree_split [lrange $sorted 0 [expr {$low_count - 1}]] $size] \
    [reset_tree_split [lrange $sorted $low_count end] $size]]
}

proc reset_tree_centre {group} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc reset_tree_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Builds the tree of the net that the named synchronizer's mux drives; prefix names the tree's
# buffers and nets (PREFIX_lLEVEL_N). Returns the buffers by level.
proc reset_tree_build {sync prefix} {
  global reset_leaf_size reset_fanout reset_buffers
  set block [ord::get_db_block]
  set stage2 [$block findInst "${sync}.stage2\$_DFF_P_"]
  if {$stage2 eq "NULL"} {
    error "reset_tree: no register ${sync}.stage2"
  }

  # the mux behind stage2, and its output net
  set source ""
  foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$source eq ""} {
    error "reset_tree: no test-mode mux behind ${sync}.stage2"
  }

  # Timing-driven global placement may already have buffered the net. Those buffers go, and
  # the tree takes their reset pins.
  set items {}
  set old_buffers {}
  set pending [list $source]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        lassign [reset_tree_pin_point $iterm] x y
        lappend items [list $x $y "[$inst getName]/RESET_B"]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old_buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      } else {
        error "reset_tree: [$source getName] also reaches [$inst getName]/$pin"
      }
    }
  }
  if {[llength $old_buffers]} {
    remove_buffers {*}$old_buffers
    puts "reset_tree: [llength $old_buffers] buffers of placement removed from [$source getName]"
  }
  foreach item $items {
    set iterm [$block findITerm [lindex $item 2]]
    if {[$iterm getNet] ne $source} {
      error "reset_tree: [lindex $item 2] is not on [$source getName] once the buffers are gone"
    }
  }
  set sinks [llength $items]

  # The sinks whose register output reaches a result port or an SRAM enable pin through logic
  # alone get a branch of their own, one level shorter than the rest (section Speed grade,
  # Reset trees): a cleared register there must settle within the output budget or before
  # the macro's next edge, which the other registers need not.
  set fast_pins [dict create]
  foreach pin [reset_tree_fast_pins] {
    dict set fast_pins [string map {\\ {}} $pin] 1
  }
  set fast_items {}
  set main_items {}
  foreach item $items {
    if {[dict exists $fast_pins [string map {\\ {}} [lindex $item 2]]]} {
      lappend fast_items $item
    } else {
      lappend main_items $item
    }
  }

  # Both roots stand beside the mux, so that the mux drives two short wires.
  set mux [[$source getFirstOutput] getInst]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux getLocation] mux_x mux_y
  set root_location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]

  set buffers 0
  set levels 0
  foreach {branch branch_items} [list $prefix $main_items ${prefix}_fast $fast_items] {
    if {[llength $branch_items] == 0} {
      continue
    }
    set branch_levels [reset_tree_branch $branch $branch_items $root_location]
    incr buffers [llength [concat {*}$branch_levels]]
    set levels [expr {max($levels, [llength $branch_levels])}]
    puts [format "reset_tree: %s, %d pins, %d levels" $branch [llength $branch_items] \
      [llength $branch_levels]]
  }
  puts [format "reset_tree: %s from %s, %d pins, %d of them on the fast branch, %d buffers" $prefix \
    [$source getName] $sinks [llength $fast_items] $buffers]
}

# Builds one branch over items ({x y pin}) from the leaves up: groups of at most
# reset_leaf_size pins, then of at most reset_fanout buffers, until one root remains, placed at
# root_location. Returns the buffers by level.
proc reset_tree_branch {prefix items root_location} {
  global reset_leaf_size reset_fanout reset_buffers
  set block [ord::get_db_block]
  set level 1
  set size $reset_leaf_size
  set levels {}
  while {1} {
    set groups [reset_tree_split $items $size]
    set master [lindex $reset_buffers [expr {min($level, [llength $reset_buffers]) - 1}]]
    set next {}
    set buffers {}
    foreach group $groups {
      if {[llength $groups] == 1} {
        set location $root_location
        set master [lindex $reset_buffers end]
      } else {
        set location [reset_tree_centre $group]
      }
      set pins [lmap item $group {lindex $item 2}]
      set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location $location \
        -buffer_name ${prefix}_l${level} -net_name ${prefix}_l${level}]
      if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
      }
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        error "reset_tree: the buffer inserted for [lindex $pins 0] was not found"
      }
      lassign $location x y
      lappend buffers $buffer
      lappend next [list $x $y "[$buffer getName]/A"]
    }
    lappend levels $buffers
    puts [format "reset_tree: %s level %d, %d x %s" $prefix $level [llength $buffers] $master]
    if {[llength $buffers] == 1} {
      return $levels
    }
    set items $next
    set size $reset_fanout
    incr level
  }
}

# The reset pins of registers whose output reaches a result port, or an SRAM's B_MEN, B_WEN,
# A_MEN or A_REN pin, through combinational logic alone.
proc reset_tree_fast_pins {} {
  set targets [get_ports {res_valid res_state* res_resp* res_well*}]
  foreach pin {B_MEN B_WEN A_MEN A_REN} {
    set targets [concat $targets [get_pins -hierarchical "*.macro/$pin"]]
  }
  set pins {}
  foreach cell [get_fanin -to $targets -flat -startpoints_only -only_cells] {
    set reset [get_pins -quiet "[get_full_name $cell]/RESET_B"]
    if {[llength $reset] == 1} {
      lappend pins [get_full_name $reset]
    }
  }
  return $pins
}

# Marks every tree buffer and net dont_touch, so that repair neither sizes, moves nor
# rebuffers them. The mark lives in one stage's database, so each stage sets it again.
proc reset_tree_keep {} {
  set insts {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(core|ring)_reset_tree_(fast_)?l} [$inst getName]]} {
      lappend insts [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  if {[llength $insts] == 0} {
    error "reset_tree: no tree buffers found"
  }
  set_dont_touch [get_cells $insts]
  set_dont_touch [get_nets [lmap net $nets {$net getName}]]
  puts "reset_tree: [llength $insts] buffers and their nets kept"
}

# The clear of a result register by the core reset starts later than a clock launch: the
# synchronizer's clock to output, the mux, the fast branch and the register's reset to output
# take about 2.0 ns at the slow corner, against about 0.45 ns from the clock pin. The layout
# tool times no clear arcs, so the layout stages hold the result ports to an output budget
# larger by reset_reserve, and its repair leaves the clears their time (specification,
# section Speed grade, Reset trees). The SDC's own budget, which sign-off and the views read,
# stays 4.0 ns. Call it after every read of the SDC.
set reset_reserve 1.8

proc reset_tree_reserve {} {
  global reset_reserve
  if {![info exists ::core] || ![info exists ::result_out] || ![info exists ::result_ports]} {
    error "reset_tree: the SDC did not set core, result_out and result_ports"
  }
  set_output_delay {*}$::core -max [expr {$::result_out + $reset_reserve}] $::result_ports
  puts [format "reset_tree: result ports timed with an output budget of %.2f ns in the layout stages" \
    [expr {$::result_out + $reset_reserve}]]
}

# The self-test's write pattern and write address registers fan out to every macro's write
# data and address pins. Their clear comes from the main tree, about 3.1 ns after a clock
# launch at slow, and in run 42 the routed layout left that fanout as a chain of
# sg13g2_inv_1 and sg13g2_buf_1 stages with 0.5 to 0.8 ns edges: the clock launch met setup
# by a wide margin, and the clear reached bank 2 hi's B_DIN[18] 0.126 ns late. The routed
# repair times these paths with the clock period less test_write_reserve. Earlier stages keep
# the plain budget, because at placement the same reserve added buffers in the centre and
# global routing overflowed there by one track.
set test_write_reserve 3.5

proc reset_tree_test_write_reserve {} {
  global test_write_reserve
  if {![info exists ::core_period]} {
    error "reset_tree: the SDC did not set core_period"
  }
  set test_write [get_cells {u_mbist.write_pattern* u_mbist.write_address*}]
  if {[llength $test_write] == 0} {
    error "reset_tree: no self-test write pattern or write address register found"
  }
  set_max_delay [expr {$::core_period - $test_write_reserve}] -from $test_write
  puts [format "reset_tree: %d self-test write registers timed to %.3f ns" \
    [llength $test_write] [expr {$::core_period - $test_write_reserve}]]
}
