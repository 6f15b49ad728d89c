# Parasitics view

source [file join [file dirname [info script]] views_common.tcl]

set odb_file [views_input VIEWS_ODB]
set rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file isfile $rules_file]} {
    views_fail "missing extraction rules $rules_file"
}
set part [views_part]

# Read the routed database
set routed [views_read_db $odb_file]
if {$routed == 0} {
    views_fail "[file tail $odb_file] is not routed, so there are no wires to extract"
}

# Extract with the platform's one rule set, as the flow's final report does
# The extractor leaves a capacitance table in the working folder, so work beside the output.
cd [file dirname $part]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $part
file delete [[ord::get_db_block] getName].totCap

# Check that every routed net is in the file
set nets [regexp -all -line {^\*D_NET } [views_read $part]]
puts "views: [file tail $::env(VIEWS_OUT)] holds $nets nets for $routed routed signal nets"
if {$nets < $routed} {
    views_fail "[file tail $::env(VIEWS_OUT)] lacks [expr {$routed - $nets}] routed nets"
}
views_keep $part
