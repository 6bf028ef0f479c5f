# Hold buffers of a layout by the class of endpoint they delay, from HOLD_DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_sdc $::env(SDC)

set block [ord::get_db_block]

# The repair names its hold buffers holdN, and a chain of them ends at one endpoint pin.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# ring registers
set ring_flops [dict create]
foreach cell [all_registers -clock [get_clocks clk_ring] -edge_triggered] {
  dict set ring_flops [sta::sta_to_db_inst $cell] 1
}

# The first stage of a synchronizer reads the other domain.
proc is_crossing {inst pin} {
  return [expr {$pin eq "D" && [regexp {(u_sync|u_reset_sync)[^/]*[./]stage1} [$inst getName]]}]
}

proc endpoint_class {iterm} {
  global ring_flops
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {$pin eq "SCD" || $pin eq "SCE"} {
    return scan
  }
  if {$pin eq "RESET_B"} {
    return reset
  }
  if {[is_crossing $inst $pin]} {
    return crossing
  }
  if {[dict exists $ring_flops $inst]} {
    return ring
  }
  return core
}

# sinks of a hold buffer, through the other hold buffers after it
proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend found port
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$sink getInst]]} {
          lappend pending [$sink getInst]
        } else {
          lappend found $sink
        }
      }
    }
  }
  return $found
}

set classes {macro scan reset crossing ring core port mixed}
foreach class $classes {
  set buffers($class) 0
  set pins($class) [dict create]
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set seen {}
  foreach sink [endpoints $inst] {
    if {$sink eq "port"} {
      set class port
    } else {
      set class [endpoint_class $sink]
      dict set pins($class) $sink 1
    }
    if {$class ni $seen} {
      lappend seen $class
    }
  }
  if {[llength $seen] == 1} {
    incr buffers([lindex $seen 0])
  } else {
    incr buffers(mixed)
  }
}

set report [open $::env(HOLD_REPORT) w]
set labels {
  macro "SRAM inputs" scan "scan paths (SCD, SCE)" reset "reset pins" crossing "synchronizer inputs"
  ring "clk_ring data" core "clk_core data" port "output ports" mixed "more than one class"
}
puts $report [format "%-24s %8s %10s" class buffers endpoints]
foreach class $classes {
  puts $report [format "%-24s %8d %10d" [dict get $labels $class] $buffers($class) [dict size $pins($class)]]
}
puts $report [format "%-24s %8d" total $total]
close $report
