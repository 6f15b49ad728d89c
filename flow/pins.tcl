# Aloe-LIC pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "Pin placement: no port matches $pattern"
    }
    return $names
}

proc edge_range {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Find the east side of the window banks and the foot of the template slots
set banks_east 0.0
set slots_foot $height
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            set banks_east [expr {max($banks_east, double([$box xMax]) / $dbu)}]
        }
        fakeregfile_128x64 {
            set slots_foot [expr {min($slots_foot, double([$box yMin]) / $dbu)}]
        }
    }
}

# Put the window above the banks and the commands at the right of the top edge
set_io_pin_constraint -pin_names [port_names win_*] -region [edge_range top 2 $banks_east]
set_io_pin_constraint -pin_names [port_names cmd_*] \
    -region [edge_range top [expr {0.6 * $width}] [expr {$width - 2}]]

# Stack the right edge's interfaces down from the foot of the template slots
# Each group gets four M4 tracks (0.192 um) a pin and 1 um to spare at both ends.
set top [expr {$slots_foot - 1}]
foreach pattern {nbr_* pred_in_* pred_out_* mv_*} {
    set names [port_names $pattern]
    set bottom [expr {$top - 0.192 * [llength $names] - 2}]
    set_io_pin_constraint -pin_names $names -region [edge_range right $bottom $top]
    set top [expr {$bottom - 1}]
}

# Put the clock and reset lowest on the left edge, where the clock spine ends
set_io_pin_constraint -pin_names [concat [port_names core_clk] [port_names rst_n]] \
    -region [edge_range left 2 5]

# Put the scan ports on the bottom edge at the lower left
set_io_pin_constraint -pin_names [concat [port_names scan_en] [port_names scan_in*] [port_names scan_out*]] \
    -region [edge_range bottom 2 [expr {0.5 * $width}]]
