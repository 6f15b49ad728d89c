# Aloe-LIC scan shift mode

# Define the clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Add 60 ps of setup uncertainty until the tree is built, for the skew and clock OCV still to come.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 90 [get_clocks core_clk]
}

# scan_en stays free in this mode, so that its own paths are timed at the shift budget and the shift
# and capture paths for both of its values.

# Set drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, because their Liberty is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Give every port 20% of the period
set inputs [get_ports -filter "direction == input && name != core_clk && name != rst_n" *]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Bound the reset
# rst_n is asynchronous to core_clk and feeds only the two-flop synchroniser. Its path is bounded to one functional period from the pin, clock latency aside, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
