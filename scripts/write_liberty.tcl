# Liberty view of one corner

source [file join [file dirname [info script]] views_common.tcl]

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
    views_fail "corner $corner is not SS, TT or FF"
}
set odb_file [views_input VIEWS_ODB]
set sdc_file [views_input VIEWS_SDC]
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
if {!$estimate} {
    set spef_file [views_input VIEWS_SPEF]
}
set part [views_part]
set start [clock seconds]

# Read this corner alone
# With several corners loaded, the fast model would get the slow clock-to-output.
views_read_db $odb_file
views_read_libraries $corner

# Annotate the parasitics
if {$estimate} {
    puts "views: parasitics estimated from placement, for a trial run only"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

# Propagate the clock once the tree is built
set tree_built [views_tree_built]
if {!$tree_built && !$estimate} {
    views_fail "[file tail $odb_file] has no clock tree"
}
puts "views: [expr {$tree_built ? {clock tree built, clock propagated} : {no clock tree, clock ideal}}]"

# Read the functional constraints without input drivers
# scan_en is held low, as in the functional mode at sign-off, so it has no arcs in the model.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built $tree_built
set ::views_without_drivers 1
source $sdc_file

# Write the model
set library aloe_lic_[string tolower $corner]
write_timing_model -library_name $library -cell_name aloe_lic $part

# Check the clock pin and the arcs
set text [views_read $part]
if {![regexp "library\\s*\\(\"?$library\"?\\)" $text]} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no library $library"
}
if {![regexp {pin\s*\("?core_clk"?\)\s*\{[^\}]*clock\s*:\s*true} $text]} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no clock pin core_clk"
}
set arcs {}
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    dict set arcs $type [regexp -all "timing_type\\s*:\\s*\"?$type\"?\\s*;" $text]
}
puts "views: arcs $arcs"
if {[dict get $arcs setup_rising] == 0} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no setup arc"
}
puts "views: $corner model took [expr {[clock seconds] - $start}] s"
views_keep $part
