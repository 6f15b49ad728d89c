# Closure figures at one corner

set check_name closure_report
set allow_estimate 1
set corner $::env(CHECK_CORNER)
set table_file $::env(CLOSURE_TABLE)

proc finish {verdict} {
    global corner
    puts "CORNER $corner $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {source scripts/load_corner.tcl} message]} {
    finish "FAIL: $message"
}

# Read the register widths that the RTL sets
proc rtl_value {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp $pattern $text -> value]} {
        error "no match for $pattern in $file"
    }
    return $value
}
if {[catch {
    set lane_samples [rtl_value rtl/aloe_lic.sv {parameter\s+int\s+LANE_SAMPLES\s*=\s*(\d+)}]
    set window_depth [rtl_value rtl/search.sv {localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)}]
} message]} {
    finish "FAIL: $message"
}

# Follow a driver pin through repair buffers and inverters
# Returns the pins and nets behind it, its logic loads and the number of buffers.
proc net_tree {driver} {
    set pins [list $driver]
    set nets {}
    set loads {}
    set buffers 0
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $load
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                incr buffers
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend pins $output
                lappend pending $output
            } else {
                lappend loads $load
            }
        }
    }
    return [list $pins $nets $loads $buffers]
}

# Count the pins of a net over their slew limit, from the timer's own check
# The limit differs by cell, 320 ps for the standard cells and 227 ps at the SRAM pins.
proc slew_over {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set over 0
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line]} {
            incr over
        }
    }
    return $over
}

# Tell whether a pin belongs to an SRAM
proc on_sram {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return 0
    }
    return [regexp {^fake(ram|regfile)} [get_property $cell ref_name]]
}

# Describe the worst path of one kind through a pin or from a port
# Returns the startpoint, the endpoint and whether either is an SRAM pin, whose view is typical only.
proc worst_path {object kind how} {
    set paths [find_timing_paths $how $object -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return [list - - 0]
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [list [get_full_name $start] [get_full_name $end] [expr {[on_sram $start] || [on_sram $end]}]]
}

# Sum up one group of drivers
proc group_figures {drivers} {
    set setup 1e30
    set hold 1e30
    set setup_pin ""
    set hold_pin ""
    set slew 0.0
    set over 0
    set fanout 0
    set buffers 0
    foreach driver $drivers {
        lassign [net_tree $driver] pins nets loads driver_buffers
        set driver_setup [get_property $driver slack_max]
        set driver_hold [get_property $driver slack_min]
        if {$driver_setup < $setup} {
            set setup $driver_setup
            set setup_pin $driver
        }
        if {$driver_hold < $hold} {
            set hold $driver_hold
            set hold_pin $driver
        }
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        foreach net $nets {
            incr over [slew_over $net]
        }
        set fanout [expr {max($fanout, [llength $loads])}]
        incr buffers $driver_buffers
    }
    set setup_path [list - - 0]
    set hold_path [list - - 0]
    if {$setup_pin ne "" && abs($setup) < 1e29} {
        set setup_path [worst_path $setup_pin max -through]
    }
    if {$hold_pin ne "" && abs($hold) < 1e29} {
        set hold_path [worst_path $hold_pin min -through]
    }
    return [concat [list [llength $drivers] $fanout $buffers $setup $hold $slew $over] $setup_path $hold_path]
}

proc output_pins {cells} {
    set outputs {}
    foreach cell $cells {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    return $outputs
}

# Sort the registers of one RTL name into its copies
# The flat netlist numbers the bits of a packed array from 0, so copy k holds bits k*width to k*width+width-1.
# A copy that synthesis merged into another has no register of its own and is reported empty.
set groups {}
proc add_copies {family noun glob pattern width copies expected} {
    global groups
    set found {}
    foreach cell [get_cells -quiet $glob] {
        set match [regexp -inline $pattern [get_full_name $cell]]
        if {![llength $match]} continue
        set index [expr {[llength $match] > 1 ? [lindex $match 1] : 0}]
        dict lappend found [expr {$index / $width}] $cell
    }
    set last $copies
    foreach index [dict keys $found] {
        set last [expr {max($last, $index + 1)}]
    }
    for {set copy 0} {$copy < $last} {incr copy} {
        set cells [expr {[dict exists $found $copy] ? [dict get $found $copy] : {}}]
        set count [expr {$copy < $copies ? $expected : 0}]
        lappend groups [list $family [expr {$last > 1 ? "$noun $copy" : "-"}] $count $cells]
    }
}

# Find the stall and reset registers
add_copies "Stall sources" - {u_stall_ctrl.*_source*} {^u_stall_ctrl\.(?:pred|mv)_source\y} 1 1 2
add_copies "Stall copies (pred_out)" group {u_stall_ctrl.pred_copy*} {^u_stall_ctrl\.pred_copy\[(\d+)\]} 1 4 1
add_copies "Stall copies (mv)" group {u_stall_ctrl.mv_copy*} {^u_stall_ctrl\.mv_copy\[(\d+)\]} 1 4 1
add_copies "Core reset copies" group {u_reset_ctrl.core_rst*} {^u_reset_ctrl\.core_rst\[(\d+)\]} 1 4 1
add_copies "Port reset" - {u_reset_ctrl.port_rst*} {^u_reset_ctrl\.port_rst\y} 1 1 1

# Find the broadcast registers of the search
add_copies "Scale" row {u_search.scale_row*} {^u_search\.scale_row\[(\d+)\]} 10 3 10
add_copies "Offset" row {u_search.offset_row*} {^u_search\.offset_row\[(\d+)\]} 16 3 16
add_copies "Current template samples" row {u_search.current_row*} {^u_search\.current_row\[(\d+)\]} \
    [expr {10 * $lane_samples}] 3 [expr {10 * $lane_samples}]
add_copies "Reference words" bank {u_search.g_bank*.u_cache.*stored*} \
    {^u_search\.g_bank\[(\d)\]\.u_cache\.g_half\[\d\]\.g_word\[\d+\]\.stored\[} 1 3 [expr {2 * $window_depth * 40}]
add_copies "Fetch phase (window_phase)" - {u_search.u_fetch.window_phase*} {^u_search\.u_fetch\.window_phase\[\d\]} 1 1 2
add_copies "Fetch phase copies (bank_phase)" bank {u_search.u_fetch.bank_phase*} {^u_search\.u_fetch\.bank_phase\[(\d)\]} 2 3 2

# Find the gates that OR the stall copies of each group of units
# Synthesis merges the OR into the gates that use the stall, so these are the cells fed by both copies of a group.
proc fed_cells {cells} {
    set fed {}
    foreach driver [output_pins $cells] {
        foreach load [lindex [net_tree $driver] 2] {
            set cell [get_cells -of_objects $load]
            dict set fed [get_full_name $cell] $cell
        }
    }
    return $fed
}
set pred_fed {}
set mv_fed {}
foreach group $groups {
    lassign $group family copy expected cells
    if {$family eq "Stall copies (pred_out)"} {
        dict set pred_fed $copy [fed_cells $cells]
    } elseif {$family eq "Stall copies (mv)"} {
        dict set mv_fed $copy [fed_cells $cells]
    }
}
for {set index 0} {$index < 4} {incr index} {
    set both {}
    dict for {name cell} [dict get $pred_fed "group $index"] {
        if {[dict exists $mv_fed "group $index" $name]} {
            lappend both $cell
        }
    }
    lappend groups [list "Stall OR gates" "group $index" - $both]
}

# Write the figures of every group
set table [open $table_file w]
puts $table "parasitics\t$parasitics"
puts $table "clocks\t[expr {$tree_built ? {propagated} : {ideal}}]"
foreach group $groups {
    lassign $group family copy expected cells
    set figures [group_figures [output_pins $cells]]
    lassign $figures nets fanout buffers setup hold slew over
    if {[llength $cells]} {
        puts [format "%s: %s, %-32s %-8s %4d cells, fanout %4d, %3d buffers, setup %8.1f, hold %7.1f, slew %6.1f ps" \
            $check_name $corner $family $copy [llength $cells] $fanout $buffers $setup $hold $slew]
    } else {
        puts [format "%s: %s, %-32s %-8s no cell" $check_name $corner $family $copy]
    }
    puts $table [join [concat [list group $family $copy $expected [llength $cells]] $figures] \t]
}

# Time each interface at its ports
set interfaces {
    "Commands" cmd_*
    "Reference window" win_*
    "Neighbor samples" nbr_*
    "Prediction in" pred_in_*
    "Compensated prediction" pred_out_*
    "Refined vector" mv_*
}
foreach {label glob} $interfaces {
    set setup 1e30
    set hold 1e30
    set setup_port ""
    set hold_port ""
    set ports [get_ports -quiet $glob]
    foreach port $ports {
        set port_setup [get_property $port slack_max]
        set port_hold [get_property $port slack_min]
        if {$port_setup < $setup} {
            set setup $port_setup
            set setup_port $port
        }
        if {$port_hold < $hold} {
            set hold $port_hold
            set hold_port $port
        }
    }
    set paths [dict create max {- - 0} min {- - 0}]
    foreach {kind port slack} [list max $setup_port $setup min $hold_port $hold] {
        if {$port eq "" || abs($slack) >= 1e29} continue
        set how [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        dict set paths $kind [worst_path $port $kind $how]
    }
    puts [format "%s: %s, %-26s %4d ports, setup %8.1f, hold %7.1f ps" $check_name $corner $label [llength $ports] $setup $hold]
    puts $table [join [concat [list port $label [llength $ports] $setup $hold] [dict get $paths max] [dict get $paths min]] \t]
}

# Time the whole design
set design_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set design_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "%s: %s, whole design, setup %.1f, hold %.1f ps" $check_name $corner $design_setup $design_hold]
puts $table "design\t$design_setup\t$design_hold"

# Measure the outline and the pin edges
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts $table "die\t$die_width\t$die_height"

proc pin_place {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set edge left
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    return [list $edge $x $y]
}
set left_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge x y
    dict set pin_edge [$bterm getName] $edge
    if {$edge eq "left"} {
        lappend left_pins [list $y [$bterm getName]]
    }
}
foreach {label glob} [concat $interfaces {"Clock and reset" {core_clk rst_n} "Scan" scan_*}] {
    set edges {}
    set count 0
    dict for {name edge} $pin_edge {
        foreach pattern $glob {
            if {[string match $pattern $name]} {
                dict incr edges $edge
                incr count
            }
        }
    }
    puts $table "edge\t$label\t$count\t[join [lmap {edge number} $edges {format "%s %d" $edge $number}] {, }]"
}
set lowest [lmap pin [lsort -real -index 0 $left_pins] {lindex $pin 1}]
lassign [pin_place [$block findBTerm core_clk]] clock_edge clock_x clock_y
puts $table [format "clock_pin\t%s\t%.3f\t%.3f\t%d" $clock_edge [expr {$clock_x / double($dbu)}] [expr {$clock_y / double($dbu)}] \
    [expr {[lsearch -exact $lowest core_clk] + 1}]]

# Count the hold buffers that repair added
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts $table "hold_buffers\t$hold_buffers"
close $table
finish PASS
