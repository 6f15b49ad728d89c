# Aloe-LIC functional mode

# Define the clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Add 60 ps of setup uncertainty until the tree is built, for the skew and clock OCV still to come.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 90 [get_clocks core_clk]
}

# Hold scan enable low in this mode.
# The flow leaves it free (SCAN_EN_FREE), so that its net is buffered and the shift paths get their hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Set drive and load
# Timing views leave the driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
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

proc interface_budget {outside pattern budget} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Commands and reference window
interface_budget $outside cmd_* 450
interface_budget $outside win_* 550

# Neighbor samples and prediction
interface_budget $outside nbr_* 400
interface_budget $outside pred_in_* 400
interface_budget $outside pred_out_* 450

# Refined vector
interface_budget $outside mv_* 500

# Give the scan ports 20% of the period, as in shift mode.
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Bound the reset
# rst_n is asynchronous to core_clk and feeds only the two-flop synchroniser. Its path is bounded to one period from the pin, clock latency aside, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
