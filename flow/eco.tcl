# Aloe-LIC timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# Time with the extracted parasitics at both corners
# ASAP7 has one rule set, so the same SPEF serves the slow and the fast corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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

# Repair slew and capacitance, then setup, then hold, on the rows without fill
# The routed database holds no global routes, so the global router runs once before its incremental mode.
remove_fillers
source $::env(FLOW_SCRIPTS)/route_pre.tcl
global_route
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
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
set rewired 0
foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: $rewired nets to route again"

# Route the changed nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_SCRIPTS)/connect.tcl
check_placement -verbose

# Hand the database to the final stage of the ECO variant
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
