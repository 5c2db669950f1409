# hibiscus_prc functional mode

# Core clock
# The grade's period in ps comes from CLOCK_PERIOD_PS: 625 for the 1.6 GHz
# grade, which the layout is built for, or 680 for the 1.47 GHz grade.
set clock_period 625
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built. The flow sets clock_tree_built
# after clock tree synthesis, and sign-off always sets it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, so the scan multiplexers select the functional data and
# every clock gate passes the clock only when enabled.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in every corner.
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge
set_input_delay {*}$outside -max 270 [get_ports {in_* rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst_n scan_in*}]

# East edge
set_output_delay {*}$outside -max 300 [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {out_* scan_out*}]

# North and south pass-through
set_input_delay {*}$outside -max 240 [get_ports north_*]
set_input_delay {*}$outside -min 0 [get_ports north_*]
set_output_delay {*}$outside -max 240 [get_ports south_*]
set_output_delay {*}$outside -min 0 [get_ports south_*]
