# Aloe-LIC timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
set_propagated_clock [all_clocks]

proc report_eco {stage} {
    puts "ECO $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# Note each net's pins and each cell's master and place
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take up the stored global routes, then time on the sign-off SPEF
# The guides give estimates for the nets that the repairs create or change. Every other net keeps the
# extracted parasitics that read_spef puts over the estimates.
remove_fillers
source $::env(FLOW_SCRIPTS)/route_pre.tcl
global_route -start_incremental
estimate_parasitics -global_routing
report_eco "estimated from the guides"
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_eco "on the sign-off SPEF"

# Repair slew and capacitance, then setup, then hold
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_eco "repaired"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend touched $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        lappend touched $net
    }
}

# Add every signal net that has lost its wiring, since the resizer takes the wires off the nets it changes
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend touched $net
    }
}

# Global-route the changed nets, then hand them to the detailed router
# The router in this OpenROAD takes up every net in its first pass, so eco_route.py routes only these nets,
# with every other net's wiring held as obstructions.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
report_eco "after incremental global route"
set names {}
foreach net $touched {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
    }
}
set list [open $eco_results/6_eco_nets.txt w]
puts $list [join $names \n]
close $list
puts "ECO: [llength $names] nets to route again"
write_db $eco_results/6_eco_repaired.odb
