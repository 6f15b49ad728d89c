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

# Follow a driver pin through repair buffers and inverters
# Returns the pins on its nets, the logic loads and the number of buffers.
proc net_tree {driver} {
    set pins [list $driver]
    set loads {}
    set buffers 0
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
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
    return [list $pins $loads $buffers]
}

# Sum up one group of drivers
proc group_figures {drivers} {
    set setup 1e30
    set hold 1e30
    set slew 0.0
    set fanout 0
    set buffers 0
    foreach driver $drivers {
        lassign [net_tree $driver] pins loads driver_buffers
        set setup [expr {min($setup, [get_property $driver slack_max])}]
        set hold [expr {min($hold, [get_property $driver slack_min])}]
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set fanout [expr {max($fanout, [llength $loads])}]
        incr buffers $driver_buffers
    }
    return [list [llength $drivers] $fanout $buffers $setup $hold $slew]
}

proc register_outputs {pattern} {
    set outputs {}
    foreach cell [get_cells -quiet $pattern] {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    return $outputs
}

# Find the watched registers by their RTL names
set groups {
    "Stall copies" {u_stall_ctrl.pred_copy* u_stall_ctrl.mv_copy*}
    "Core reset copies" {u_reset_ctrl.core_rst*}
    "Port reset" {u_reset_ctrl.port_rst*}
    "Scale" {u_search.scale_row*}
    "Offset" {u_search.offset_row*}
    "Current template samples" {u_search.current_row*}
    "Reference words" {u_search.g_bank*.u_cache.g_half*.g_word*.stored*}
}
set drivers {}
set missing {}
foreach {label patterns} $groups {
    set outputs {}
    foreach pattern $patterns {
        set found [register_outputs $pattern]
        if {![llength $found]} {
            lappend missing "$label ($pattern)"
        }
        lappend outputs {*}$found
    }
    dict set drivers $label $outputs
}

# Find the gates that OR the stall copies
# Synthesis merges the OR into the gates that use the stall, so these are the cells fed by both a pred and an mv copy.
set fed_by {}
set cell_named {}
foreach {kind pattern} {pred u_stall_ctrl.pred_copy* mv u_stall_ctrl.mv_copy*} {
    foreach driver [register_outputs $pattern] {
        foreach load [lindex [net_tree $driver] 1] {
            set cell [get_cells -of_objects $load]
            dict set fed_by [get_full_name $cell] $kind 1
            dict set cell_named [get_full_name $cell] $cell
        }
    }
}
set or_outputs {}
dict for {name kinds} $fed_by {
    if {[dict exists $kinds pred] && [dict exists $kinds mv]} {
        lappend or_outputs {*}[get_pins -of_objects [dict get $cell_named $name] -filter "direction == output"]
    }
}
if {![llength $or_outputs]} {
    lappend missing "Stall OR outputs (cells fed by both copies)"
}
set drivers [dict merge [dict create "Stall copies" [dict get $drivers "Stall copies"] "Stall OR outputs" $or_outputs] $drivers]

if {[llength $missing]} {
    finish "FAIL: no net for [join $missing {, }]"
}

# Write the figures
set table [open $table_file w]
puts $table "parasitics\t$parasitics"
puts $table "clocks\t[expr {$tree_built ? {propagated} : {ideal}}]"
dict for {label outputs} $drivers {
    lassign [group_figures $outputs] count fanout buffers setup hold slew
    puts [format "%s: %s, %-26s %4d nets, fanout %3d, %3d buffers, setup %8.1f, hold %7.1f, slew %6.1f ps" \
        $check_name $corner $label $count $fanout $buffers $setup $hold $slew]
    puts $table [join [list $label $count $fanout $buffers $setup $hold $slew] \t]
}
close $table
finish PASS
