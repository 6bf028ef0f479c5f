# Granite-EME constraints for the functional (func) and scan shift (shift) modes

# mode
if {![info exists SIGNOFF_MODE]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set SIGNOFF_MODE $::env(SIGNOFF_MODE)
    } else {
        set SIGNOFF_MODE func
    }
}
if {$SIGNOFF_MODE eq "func"} {
    set core_period 8.333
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

# Scan enable and test mode are held at 0 in func and at 1 in shift. With test_mode at 1
# the reset synchronizers are bypassed and every clock gate is open.
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# The tester holds both resets inactive while it shifts. With test_mode at 1 a reset would
# reach every flop directly, so shift mode times no reset path.
if {$SIGNOFF_MODE eq "shift"} {
    set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
if {$SIGNOFF_MODE eq "func"} {
    set sample_in 4.5
    set result_out 4.0
    set ring_in 20.0
    set ring_out 20.0
    set other_in 4.5
    set other_out 4.0
} else {
    set sample_in 20.0
    set result_out 20.0
    set ring_in 20.0
    set ring_out 20.0
    set other_in 20.0
    set other_out 20.0
}

# sample stream, west edge
set sample_ports [get_ports {smp_valid smp_well* smp_x0* smp_x1* smp_restart}]
set_input_delay {*}$core -max $sample_in $sample_ports
set_input_delay {*}$core -min 0.0 $sample_ports

# result stream, east edge
set result_ports [get_ports {res_valid res_well* res_state* res_resp*}]
set_output_delay {*}$core -max $result_out $result_ports
set_output_delay {*}$core -min 0.0 $result_ports

# register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max $ring_in $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $ring_out $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# test and scan, south edge
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $other_in $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Each scan chain stays inside one clock domain, and its two ports are timed on that domain's
# clock, found from the register next to the port. Before the chains are stitched the ports
# reach no register and are timed on clk_core.
set ring_names {}
foreach register [all_registers -clock clk_ring] {
    dict set ring_names [get_full_name $register] 1
}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set neighbours [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set neighbours [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set budget $core
    foreach cell $neighbours {
        if {[dict exists $ring_names [get_full_name $cell]]} {
            set budget $ring
        }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$budget -max $other_in $port
        set_input_delay {*}$budget -min 0.0 $port
    } else {
        set_output_delay {*}$budget -max $other_out $port
        set_output_delay {*}$budget -min 0.0 $port
    }
}

# resets
set_input_delay {*}$core -max $other_in [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring -max $other_in [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]

# Both resets are asserted and released at any time and are caught by two-flop reset
# synchronizers, rst_core_n on clk_core and rst_ring_n on clk_ring and, for the core side of
# the self-test handshake, on clk_core. rst_ring_n also gates the COMMIT and MBIST requests
# into their clk_core synchronizers. Every path from the pins ends at a synchronizer's first
# stage, so only the wire to it is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizers absorb any arrival, so there is no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# clk_core and clk_ring are unrelated. A path between them is either a two-flop synchronizer
# (commit request and acknowledge, status bits) or configuration data that the commit request
# qualifies and that stays still while the core copies it.

# Bounded to 10 ns, one core period of the slowest grade, so that held configuration data
# settles before the synchronized commit request that qualifies it, which passes two core
# edges (16.7 ns at 8.333 ns) after its own crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous crossing into synchronizers or held data, so there is no hold check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Bounded to 10 ns like the other direction (acknowledge and status bits).
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous crossing into synchronizers, so there is no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
