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
# scan_en is left free, so that the model has its arcs for the shift mode. The functional SDC view holds it low.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built $tree_built
set ::views_without_drivers 1
source $sdc_file

# Measure the clock arrival in the model's own frame
# The budgets of the SDC view count from the mean arrival at the registers, so the top needs it beside the arcs.
# Every register counts, as in the SDC, because the global stall puts each of them on a port path.
lassign [::clock_arrival::measure core_clk] clock_name register_times means
if {[dict size $means] != 1 || [dict size $register_times] == 0} {
    views_fail "no propagated clock arrival at the registers of core_clk"
}
set mean [lindex [dict values $means] 0]

# Find the SDC view's reference register
# Its budgets count from that register, which the SDC view's own session picked at the slow and fast corners.
set reference_sdc [views_input VIEWS_REFERENCE_SDC]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [views_read $reference_sdc]]]
if {[llength $references] != 1} {
    views_fail "[file tail $reference_sdc] names [llength $references] reference registers, not one"
}
regexp -- {\{([^\}]+)\}} [lindex $references 0] -> reference
set reference_time ""
set times {}
dict for {pin corners} $register_times {
    set time [lindex [dict values $corners] 0]
    lappend times [list [get_full_name $pin] $time]
    if {[get_full_name $pin] eq $reference} {
        set reference_time $time
    }
}
if {$reference_time eq ""} {
    views_fail "the reference register $reference has no clock arrival"
}

# Write the arrival row of this corner
set times [lsort -real -index 1 $times]
set row [format "%s,core_clk,%d,%.1f,%.1f,%.1f,%s,%.1f,%s,%s" $corner [llength $times] [expr {$mean * 1e12}] \
    [expr {[lindex $times 0 1] * 1e12}] [expr {[lindex $times end 1] * 1e12}] $reference [expr {$reference_time * 1e12}] \
    [lindex $times 0 0] [lindex $times end 0]]
puts "views: clock arrival $row"
set arrival_file [file dirname $::env(VIEWS_OUT)]/parts/[file rootname [file tail $::env(VIEWS_OUT)]].clock
file mkdir [file dirname $arrival_file]
set channel [open $arrival_file w]
puts $channel $row
close $channel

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
# Check the scan enable's arcs
if {![regexp -indices {pin\s*\("?scan_en"?\)} $text found]} {
    views_fail "[file tail $::env(VIEWS_OUT)] has no pin scan_en"
}
set group [string range $text [lindex $found 1] end]
if {[regexp -indices {\n\s*(pin|bus)\s*\(} $group next]} {
    set group [string range $group 0 [lindex $next 0]]
}
foreach type {setup_rising hold_rising} {
    if {![regexp "timing_type\\s*:\\s*\"?$type\"?\\s*;" $group]} {
        views_fail "[file tail $::env(VIEWS_OUT)] has no $type arc on scan_en"
    }
}
puts "views: scan_en has setup and hold arcs"
puts "views: $corner model took [expr {[clock seconds] - $start}] s"
views_keep $part
