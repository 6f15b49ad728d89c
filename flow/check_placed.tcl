# Aloe-LIC placed design check

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [list $::env(SHIFT_SDC_FILE) $::env(FUNC_SDC_FILE)]}]
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

# Load the placed design at both corners
puts "Check: reading $odb_file"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make every object query fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read each mode's constraints and look for gaps in each
foreach sdc $sdc_files {
    puts "Check: reading $sdc"
    if {[catch {source $sdc} message]} {
        fail "$sdc: $message"
        continue
    }
    if {![check_setup -verbose]} {
        fail "check_setup reports unconstrained or unclocked paths with [file tail $sdc]"
    }
}

# Check the macros
puts "Check: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Check the standard cells around them, once they are legalized
if {$legal} {
    puts "Check: placement"
    if {[catch {check_placement -verbose} message]} {
        fail "standard cells are not legally placed: $message"
    }
}

# Check that every supply pin is on a supply net with block pins and a grid
puts "Check: supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins unconnected"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    if {![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
        fail "$name has no block pins or no grid"
    }
    # Leave the cells out of the grid check until they stand on the rails
    if {[catch {check_power_grid -net $name {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        fail "$name: $message"
    }
}

if {$failures} {
    puts "Check: $failures failures"
    exit 1
}
puts "Check: passed"
