# Constraints view

source [file join [file dirname [info script]] views_common.tcl]

set odb_file [views_input VIEWS_ODB]
set sdc_file [views_input VIEWS_SDC]
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
if {!$estimate} {
    set spef_file [views_input VIEWS_SPEF]
}
set part [views_part]

# Load the slow and fast corners, as the flow does
# The port budgets refer to the register nearest the mean clock arrival at both corners.
views_read_db $odb_file
define_corners slow fast
views_read_libraries SS slow
views_read_libraries FF fast

# Annotate the parasitics
if {$estimate} {
    puts "views: parasitics estimated from placement, for a trial run only"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
}

# Read the mode's constraints with their drivers
set tree_built [views_tree_built]
if {!$tree_built && !$estimate} {
    views_fail "[file tail $odb_file] has no clock tree"
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built $tree_built
source $sdc_file
write_sdc -no_timestamp $part

# Check the clock, the drivers and the port budgets
set text [views_read $part]
set period [expr {[views_mode] eq "shift" ? 5000 : 1000}]
if {![regexp -line "^create_clock -name core_clk -period ${period}\\.0+ " $text]} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no $period ps core_clk"
}
set held [regexp -all -line -inline {^set_case_analysis \S+ \[get_ports \{?scan_en\}?\]} $text]
if {[views_mode] eq "shift" && [llength $held]} {
    views_fail "[file tail $::env(VIEWS_OUT)] holds scan_en, which the shift mode times"
}
if {[views_mode] eq "func" && ([llength $held] != 1 || ![string match "set_case_analysis 0 *" [lindex $held 0]])} {
    views_fail "[file tail $::env(VIEWS_OUT)] does not hold scan_en low"
}
if {[regexp -line {^\s*source } $text]} {
    views_fail "[file tail $::env(VIEWS_OUT)] sources another file"
}
set inputs [regexp -all -line {^set_input_delay } $text]
set outputs [regexp -all -line {^set_output_delay } $text]
set drivers [regexp -all -line {^set_driving_cell } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
puts "views: $inputs input and $outputs output delays, $referenced of them at the mean clock arrival, $drivers driving cells"
if {$inputs == 0 || $outputs == 0 || $drivers == 0} {
    views_fail "[file tail $::env(VIEWS_OUT)] lacks port delays or drivers"
}
if {$tree_built && $referenced == 0} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no delay at the mean clock arrival"
}
views_keep $part
