# Aloe-LIC timing at one corner on sign-off's SPEF

# Load one corner only, because several corners in one session mix generated clock latencies
set corner $::env(ECO_CORNER)
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
    }
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# Read the mode's constraints as sign-off does, after the SPEF, with the tree built and scan_en held low
# The port budgets count from the mean clock arrival, which the constraints measure when they are read.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths
puts "ECO timing $corner: [file tail $::env(ECO_ODB)] on [file tail $::env(ECO_SPEF)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Report the ports
puts "ECO timing $corner: input ports"
report_checks -path_delay min -from [all_inputs] -group_path_count 10 -format end -digits 1
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -format end -digits 1
puts "ECO timing $corner: output ports"
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end -digits 1

# Report the clamp paths
set clamp_cells [get_cells -quiet eco_clamp_*]
if {[llength $clamp_cells] > 0} {
    puts "ECO timing $corner: clamp paths"
    report_checks -path_delay max -through [get_pins -of_objects $clamp_cells -filter "direction == output"] -format full -digits 1
    report_checks -path_delay min -through [get_pins -of_objects $clamp_cells -filter "direction == output"] -format end -digits 1
}
report_check_types -max_slew -max_capacitance -violators
