# Release 1.3 ECO on the final 1.2 database: a restart never sets the illegal-repeat bit

set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(BASE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pins_of {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {($direction eq "out" && [$iterm isOutputSignal])
        || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# illegal-repeat register and its D net
# Its D net must have one driver and the register as its only load, or this is not the
# database that the change was derived on. Note that the database escapes the brackets and
# dollar signs of generated names.
set register [find_one {^u_input\.illegal_event\$_DFF}]
if {[[$register getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
  error "eco: [$register getName] is a [[$register getMaster] getName], not sg13g2_sdfrbpq_1"
}
set d_pin [$register findITerm D]
set d_net [$d_pin getNet]
set d_drivers [pins_of $d_net out]
set d_loads [pins_of $d_net in]
if {[llength $d_drivers] != 1 || [llength $d_loads] != 1} {
  error "eco: [$d_net getName] has [llength $d_drivers] drivers and [llength $d_loads] loads, not one and one"
}
set d_driver [lindex $d_drivers 0]

# restart register and the nets of its buffer tree
# Every net behind the P0 restart register through buffers carries the same value, so the
# spare's select may join the one that passes nearest.
set restart_register [find_one {^u_input\.restart_p0\$_DFF}]
set restart_nets {}
set pending [list [[$restart_register findITerm Q] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend restart_nets $net
  foreach iterm [pins_of $net in] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

# spare mux of the input group
# A free spare has every input on its own tie net and its output open. The one chosen has
# the least wire to the D net's driver, the register and the nearest point of the restart tree.
set register_point [pin_point $d_pin]
set driver_point [pin_point $d_driver]
set spare ""
set spare_cost 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_input_mux2_[0-9]+$} [$inst getName]]} {
    continue
  }
  set tie_net [$block findNet "[$inst getName]_tie_lo"]
  set free [expr {$tie_net ne "NULL" && [[$inst findITerm X] getNet] eq "NULL"}]
  foreach pin {A0 A1 S} {
    if {!$free || [[$inst findITerm $pin] getNet] ne $tie_net} {
      set free 0
    }
  }
  if {!$free} {
    puts "eco: [$inst getName] is in use"
    continue
  }
  set select_point [pin_point [$inst findITerm S]]
  set nearest ""
  foreach net $restart_nets {
    foreach iterm [$net getITerms] {
      set reach [distance $select_point [pin_point $iterm]]
      if {$nearest eq "" || $reach < [lindex $nearest 0]} {
        set nearest [list $reach $net $iterm]
      }
    }
  }
  set data_point [pin_point [$inst findITerm A0]]
  set output_point [pin_point [$inst findITerm X]]
  set cost [expr {[distance $data_point $driver_point] + [distance $output_point $register_point]
    + [lindex $nearest 0]}]
  puts "eco: [$inst getName] at [um [lindex $data_point 0]] [um [lindex $data_point 1]],\
    [um [distance $data_point $driver_point]] um to the driver, [um [distance $output_point $register_point]] um\
    to the register, [um [lindex $nearest 0]] um to [[[lindex $nearest 2] getInst] getName] of [[lindex $nearest 1] getName]"
  if {$spare eq "" || $cost < $spare_cost} {
    set spare $inst
    set spare_cost $cost
    set restart_net [lindex $nearest 1]
  }
}
if {$spare eq ""} {
  error "eco: no free spare_input_mux2 left"
}
set tie_net [$block findNet "[$spare getName]_tie_lo"]
set tie_cells [pins_of $tie_net out]
if {[llength $tie_cells] != 1 || [[[lindex $tie_cells 0] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tielo]} {
  error "eco: [$tie_net getName] is not driven by one sg13g2_tielo"
}
puts "eco: register [$register getName], D net [$d_net getName] from [[$d_driver getInst] getName],\
  restart [$restart_net getName] of [llength $restart_nets] restart nets, spare [$spare getName]"

# the change
# D takes the spare mux's output, which is the old D while restart_p0 is low and the
# tied-low A1 while it is high.
set new_net [odb::dbNet_create $block "u_input.illegal_event_next"]
foreach {pin net} [list A0 $d_net S $restart_net] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
[$spare findITerm X] connect $new_net
$d_pin disconnect
$d_pin connect $new_net

set changed [list $d_net $restart_net $tie_net $new_net]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $out/eco_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel
puts "eco: [llength $changed] nets lose their wires: [join [lmap net $changed {$net getName}] {, }]"

write_def $out/eco_edit.def
