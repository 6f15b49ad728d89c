# Aloe-LIC clock tree repair

set block [ord::get_db_block]

# Tell whether a clock net comes from the clock port through buffers and inverters only
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 1
}

# Hang each SRAM clock pin on the nearest leaf of the ungated register tree
# A leaf behind a clock gate would stop the SRAM with the gate, so only leaves that are fed straight from core_clk
# and drive flops qualify.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "" || $output eq "" || ![ungated $input]} continue
    foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lappend leaves [list $output {*}[$inst getLocation]]
            break
        }
    }
}
puts "Clock tree: [llength $leaves] ungated register leaves"
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest $root_net
    set best -1
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    $iterm connect $nearest
    puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

# Read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold, with the HB delay cells allowed for the hold padding at the SRAM inputs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
