# Release 3.2 ECO: the ring's two requests reach the core only while rst_ring_n is high
#
# ECO_INPUT says what is edited: final (3.1's routed database, the layout change), placed
# (3.1's placed database) or synth (3.1's synthesized netlist, which has no spares, so the
# spares named in ECO_SPARES are added there). Every change is found by query, and the script
# stops on any structure that it does not expect.

set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set input $::env(ECO_INPUT)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$input eq "synth"} {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
  read_verilog $::env(BASE_NETLIST)
  link_design granite_eme
} else {
  read_db $::env(BASE_DB)
}

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: [$net getName] has [llength $drivers] drivers, not one"
  }
  return [lindex $drivers 0]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# request registers
# The database escapes the brackets and dollar signs of generated names, so the names are
# matched on the plain form.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  set inst [lindex $found 0]
  if {![regexp {^sg13g2_(s?dfrbpq)_1$} [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName], not a flop with RESET_B"
  }
  return $inst
}

# Each request register's Q must feed exactly one first stage of a clk_core synchronizer.
set requests {}
foreach {pattern sync} {
  {^u_ring\.request\$_DFF} {^u_ring\.u_core\.u_request_sync\.stage1\$_DFF}
  {^u_ring\.test_request\$_DFF} {^u_mbist\.u_request_sync\.stage1\$_DFF}
} {
  set register [find_register $pattern]
  set q_net [[$register findITerm Q] getNet]
  set stages {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [regexp $sync [string map {\\ {}} [[$iterm getInst] getName]]]} {
      lappend stages $iterm
    }
  }
  if {[llength $stages] != 1 || [[[lindex $stages 0] getMTerm] getName] ne "D"} {
    error "eco: [$q_net getName] feeds [llength $stages] D pins of a first stage like $sync, not one"
  }
  lappend requests [list $register $q_net [lindex $stages 0]]
}

# the pin's value
# The nets that carry rst_ring_n through buffers from the port. Their other loads must be the
# ring reset synchronizer's first stage and its test-mode mux.
set port_net [[$block findBTerm rst_ring_n] getNet]
set pin_nets {}
set pending [list $port_net]
set loads {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend pin_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend loads [list [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
}
set found {}
foreach load $loads {
  lassign $load name pin master
  if {[string match {u_ring_reset_sync.stage1$_DFF*} $name] && $pin eq "D"} {
    lappend found stage1
  } elseif {$master eq "sg13g2_mux2_1" && $pin eq "A1"} {
    set test_mux [$block findInst $name]
    set stage2_net [[$test_mux findITerm A0] getNet]
    if {[string match {u_ring_reset_sync.stage2*} [[[driver_of $stage2_net] getInst] getName]]} {
      lappend found mux
    }
  }
}
if {[lsort $found] ne {mux stage1}} {
  error "eco: rst_ring_n reaches [join [lmap load $loads {join [lrange $load 0 1] /}] {, }], not the ring\
    reset synchronizer's first stage and test-mode mux alone"
}

# the spares
# A free spare has every input on its own tie net, driven by one sg13g2_tielo, and its output
# open. In the final database each request takes the free mux2 with the least wire to its
# synchronizer's D pin, to the nearest pin of its Q net and to the nearest pin of the pin's
# nets, and the pair with the least wire in all is taken. The other inputs name the two.
proc free_spare {inst} {
  set block [ord::get_db_block]
  set tie_net [$block findNet "[$inst getName]_tie_lo"]
  if {$tie_net eq "NULL" || [[$inst findITerm X] getNet] ne "NULL"} {
    return ""
  }
  foreach pin {A0 A1 S} {
    if {[[$inst findITerm $pin] getNet] ne $tie_net} {
      return ""
    }
  }
  set tie_driver [[driver_of $tie_net] getInst]
  if {[[$tie_driver getMaster] getName] ne "sg13g2_tielo"} {
    return ""
  }
  return $tie_net
}

proc nearest {point nets} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set reach [distance $point [pin_point $iterm]]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $net $iterm]
      }
    }
  }
  return $best
}

# one entry a request: spare, tie net, select net, and the three distances
proc spare_cost {inst request pin_nets} {
  lassign $request register q_net stage
  set to_stage [distance [pin_point [$inst findITerm X]] [pin_point $stage]]
  set to_q [nearest [pin_point [$inst findITerm A1]] [list $q_net]]
  set to_pin [nearest [pin_point [$inst findITerm S]] $pin_nets]
  return [list [expr {$to_stage + [lindex $to_q 0] + [lindex $to_pin 0]}] [lindex $to_pin 1] \
    $to_stage [lindex $to_q 0] [lindex $to_pin 0]]
}

set chosen {}
if {$input eq "synth"} {
  foreach name $::env(ECO_SPARES) request $requests {
    if {[$block findInst $name] ne "NULL"} {
      error "eco: the synthesized netlist already holds $name"
    }
    set spare [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
    [$tie findITerm L_LO] connect $tie_net
    foreach pin {A0 A1 S} {
      [$spare findITerm $pin] connect $tie_net
    }
    lappend chosen [list $spare $tie_net [lindex $pin_nets 0]]
    puts "eco: $name added to the synthesized netlist"
  }
} else {
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z0-9]+_mux2_[0-9]+$} [$inst getName]]} {
      continue
    }
    if {[info exists ::env(ECO_SPARES)] && [lsearch -exact $::env(ECO_SPARES) [$inst getName]] < 0} {
      continue
    }
    if {[free_spare $inst] eq ""} {
      puts "eco: [$inst getName] is in use"
      continue
    }
    lappend free $inst
  }
  if {[info exists ::env(ECO_SPARES)]} {
    set free [lmap name $::env(ECO_SPARES) {$block findInst $name}]
  }
  set best ""
  foreach first $free {
    foreach second $free {
      if {$first eq $second} {
        continue
      }
      if {[info exists ::env(ECO_SPARES)] && $first ne [lindex $free 0]} {
        continue
      }
      set costs [list [spare_cost $first [lindex $requests 0] $pin_nets] \
        [spare_cost $second [lindex $requests 1] $pin_nets]]
      set total [expr {[lindex $costs 0 0] + [lindex $costs 1 0]}]
      if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $first $second $costs]
      }
    }
  }
  if {$best eq ""} {
    error "eco: fewer than two free spare mux2"
  }
  lassign $best total first second costs
  foreach spare [list $first $second] cost $costs request $requests {
    set tie_net [free_spare $spare]
    if {$tie_net eq ""} {
      error "eco: [$spare getName] is not a free spare"
    }
    lappend chosen [list $spare $tie_net [lindex $cost 1]]
    lassign [pin_point [$spare findITerm X]] x y
    puts "eco: spare [$spare getName] at [um $x] [um $y] um for [[lindex $request 1] getName]:\
      [um [lindex $cost 2]] um to [[[lindex $request 2] getInst] getName] D, [um [lindex $cost 3]] um to\
      its Q net, [um [lindex $cost 4]] um to [[lindex $cost 1] getName]"
  }
}
puts "eco: the pin's nets [join [lmap net $pin_nets {$net getName}] {, }]"

# the change
# Each spare's X is the request while the pin is high and 0 while it is low (A0 stays tied
# low), and takes the synchronizer's D. The reset tree, the spares and some nets are marked
# dont_touch, which forbids any new connection, so the mark is lifted for the edit and put
# back after it.
set new_nets {}
set changed {}
foreach request $requests entry $chosen name {u_ring.request_core u_ring.test_request_core} {
  lassign $request register q_net stage
  lassign $entry spare tie_net select_net
  set new_net [odb::dbNet_create $block $name]
  lappend changed $select_net $q_net $tie_net $new_net
  set marked {}
  foreach object [list $select_net $q_net $tie_net $spare $register [$stage getInst]] {
    if {[$object isDoNotTouch]} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
  foreach {pin net} [list S $select_net A1 $q_net] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $stage disconnect
  [$spare findITerm X] connect $new_net
  $stage connect $new_net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  puts "eco: [$spare getName] S on [$select_net getName], A1 on [$q_net getName], X on $name to\
    [[$stage getInst] getName] D"
}
set changed [lsort -unique $changed]

set channel [open $out/eco_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel
set channel [open $out/eco_spare.txt w]
puts $channel [join [lmap entry $chosen {[lindex $entry 0] getName}] " "]
close $channel
puts "eco: [llength $changed] nets change: [join [lmap net $changed {$net getName}] {, }]"

# outputs
switch $input {
  final {
    foreach net $changed {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    write_def $out/eco_edit.def
  }
  placed {
    write_def $::env(ECO_RESULT).def
    write_db $::env(ECO_RESULT).odb
  }
  synth {
    write_verilog $::env(ECO_NETLIST)
  }
}
