# Constraints with the func period written as 10, which the period trial must refuse

# mode
if {![info exists SIGNOFF_MODE]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set SIGNOFF_MODE $::env(SIGNOFF_MODE)
    } else {
        set SIGNOFF_MODE func
    }
}
if {$SIGNOFF_MODE eq "func"} {
    set core_period 10
    set ring_period 50.0
    set test_level 0
} elseif {$SIGNOFF_MODE eq "shift"} {
    set core_period 50.0
    set ring_period 50.0
    set test_level 1
} else {
    error "granite_eme.sdc: unknown SIGNOFF_MODE '$SIGNOFF_MODE'"
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
