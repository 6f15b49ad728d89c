# Aloe-LIC clock tree repair

set block [ord::get_db_block]

proc late_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Collect the clock pins of the registers and SRAMs behind a clock pin
proc clock_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
        return [list $iterm]
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[clock_sinks $load]
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the ungated tree from the port and note where a pin can hang
# Every pin of it that feeds a buffer or a flop is a tap, and the flops' mean arrival is the target.
proc find_taps {skip} {
    set ::taps {}
    set free_sinks {}
    set nets [list [[ord::get_db_block] findNet core_clk]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [lsearch -exact $skip $iterm] >= 0} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [output_net $inst]
                if {$output eq "NULL"} continue
                lappend nets $output
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend free_sinks $iterm
            } else {
                continue
            }
            lassign [pin_center $iterm] x y
            lappend ::taps [list $net $x $y [late_arrival $iterm]]
        }
    }
    set ::target [mean_arrival $free_sinks]
    puts [format "Clock tree: %d ungated flops, mean arrival %.1f ps, %d taps" [llength $free_sinks] $::target [llength $::taps]]
}

# Hang each pin on the tap where its own sinks will meet the ungated flops
# Each micron of stub is counted as 0.15 ps of delay and 0.1 ps of cost, and each pin already on a net
# as 5 ps, to keep the stubs short and spread the extra load.
proc hang {pins} {
    set moves {}
    array set count {}
    foreach pin $pins {
        set sinks [clock_sinks $pin]
        if {![llength $sinks]} continue
        set depth [expr {[mean_arrival $sinks] - [late_arrival $pin]}]
        set wanted [expr {$::target - $depth}]
        lassign [pin_center $pin] x y
        set best ""
        set best_cost 0
        foreach tap $::taps {
            lassign $tap net tap_x tap_y arrival
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
            set cost [expr {abs($arrival + 0.15 * $distance - $wanted) + 0.1 * $distance}]
            if {[info exists count($net)]} {
                set cost [expr {$cost + 5.0 * $count($net)}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        incr count($best)
        lappend moves [list $pin $best]
        puts [format "Clock tree: %s/%s wants %.1f ps, on %s" [[$pin getInst] getName] [[$pin getMTerm] getName] $wanted [$best getName]]
    }
    foreach move $moves {
        lassign $move pin net
        $pin disconnect
        $pin connect $net
    }
}

# Take delay buffers off the register branch's trunk while that branch ends late
# The builder balances the register branch against the gated branches by its own delay model. In run 008 the
# latest ungated flop arrived 21 ps after the latest gated one, and 23 ps by the estimate here, and it set the
# insertion delay. A trunk buffer comes out while that brings the two latest arrivals closer.
proc register_root {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_regs_* [$inst getName]]} {
            return $inst
        }
    }
    error "no root buffer of the register branch"
}

proc trunk_delay_buffer {} {
    set net [[[register_root] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[string match delaybuf_* [$inst getName]] && $loads == 1} {
            return $inst
        }
    }
    return NULL
}

proc latest_arrivals {} {
    set ungated {}
    set gated {}
    set nets [list [[ord::get_db_block] findNet core_clk]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set output [output_net [$iterm getInst]]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                foreach sink [clock_sinks $iterm] {
                    lappend gated [late_arrival $sink]
                }
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend ungated [late_arrival $iterm]
            }
        }
    }
    puts [format "Clock tree: %d ungated flops up to %.1f ps, %d gated flops up to %.1f ps" [llength $ungated] \
        [tcl::mathfunc::max {*}$ungated] [llength $gated] [tcl::mathfunc::max {*}$gated]]
    return [list [tcl::mathfunc::max {*}$ungated] [tcl::mathfunc::max {*}$gated]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
while {1} {
    lassign [latest_arrivals] ungated_latest gated_latest
    set buffer [trunk_delay_buffer]
    if {$buffer eq "NULL"} break
    set stage_delay [expr {[late_arrival [$buffer findITerm Y]] - [late_arrival [$buffer findITerm A]]}]
    if {$ungated_latest - $gated_latest < $stage_delay / 2} break
    puts [format "Clock tree: %s taken off the register trunk, %.1f ps" [$buffer getName] $stage_delay]
    set input_net [[$buffer findITerm A] getNet]
    set removed_net [output_net $buffer]
    foreach iterm [$removed_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $removed_net
    estimate_parasitics -placement
}

# Buffer each SRAM clock pin
# The macro pin loads 25 fF, which would slow every flop on a shared leaf, so each SRAM gets a BUFx12 of its own.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_pins {}
foreach entry $::sram_clock_pins {
    set iterm [lindex $entry 0]
    set name "clkbuf_sram_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    lassign [pin_center $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lappend sram_pins [$buffer findITerm A]
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
find_taps {}

# Start each SRAM buffer on its nearest tap, then move it
foreach pin $sram_pins {
    lassign [pin_center $pin] x y
    set best ""
    foreach tap $::taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
}
estimate_parasitics -placement
find_taps $sram_pins
hang $sram_pins

# Read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair slew and capacitance on the nets that the split clock gates lengthened
# Each split gate's enable net reaches every copy of the gate across its flops, from the same driver that
# served one gate at placement. Run 007 left five such nets at up to 444.6 ps of slew after routing.
repair_design_helper

# Repair setup and hold, with the HB delay cells allowed for the hold padding at the SRAM inputs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
