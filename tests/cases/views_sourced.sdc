# Hand-off constraints that still lean on the sign-off helper
create_clock -name clk_core -period 10.0 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay -max 4.5 {*}$core [get_ports smp_valid]
