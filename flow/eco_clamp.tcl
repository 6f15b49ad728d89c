# Aloe-LIC offset clamp ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results
set_propagated_clock [all_clocks]

proc report_eco {stage} {
    puts "ECO $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -scenes slow -format end -digits 1
    report_checks -path_delay min -scenes fast -format end -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Find the 48 offset registers
foreach inst [$block getInsts] {
    if {[regexp {^u_fit\.u_solve\.offset\\?\[(\d+)\\?\]\$} [$inst getName] -> index]} {
        set register($index) $inst
    }
}
puts "ECO: [array size register] offset registers"
if {[array size register] != 48} {
    error "ECO: expected 48 offset registers, found [array size register]"
}

# Note each net's pins and each cell's master and place
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Find each offset register's output net and the pins that read the offset
# The registers are scan flops with an inverted output only, so each net carries the inverted offset bit, and
# their enable is a multiplexer that feeds the register's own output back to its D pin. A pin stays on the
# raw value if it belongs to the scan chain (a scan input, or a buffer whose loads are all in the chain) or
# to that feedback: the cells that lie both within four levels after the register's output and within four
# levels before its D pin. Inverters and buffers of the feedback are followed to the readers behind them,
# with their polarity. Every other pin reads the offset and moves to the clamped bit.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![scan_only $load]} {
                return 0
            }
        }
    }
    return 1
}

proc combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && [$master getType] eq "CORE"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc cells_after {net depth} {
    set cells [dict create]
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![combinational $inst] || [dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] 1
                set output [output_net $inst]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $cells
}

proc cells_before {net depth} {
    set cells [dict create]
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![combinational $inst] || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Collect the readers of a net that carries the bit in polarity true (1) or inverted (0)
proc readers {net true feedback} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        set inst [$iterm getInst]
        if {[dict exists $feedback [$inst getName]]} {
            if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName] -> kind] && [output_net $inst] ne "NULL"} {
                lappend found {*}[readers [output_net $inst] [expr {$kind eq "INV" ? !$true : $true}] $feedback]
            }
            continue
        }
        lappend found [list $iterm $true]
    }
    return $found
}

set record [open $eco_results/6_eco_offset_nets.txt w]
for {set index 0} {$index < 48} {incr index} {
    set net [[$register($index) findITerm QN] getNet]
    set d_net [[$register($index) findITerm D] getNet]
    if {$net eq "NULL" || $d_net eq "NULL"} {
        error "ECO: offset register $index has no output or no D net"
    }
    set offset_net($index) $net
    set after [cells_after $net 4]
    set feedback [dict create]
    dict for {name -} [cells_before $d_net 4] {
        if {[dict exists $after $name]} {
            dict set feedback $name 1
        }
    }
    set loads($index) [readers $net 0 $feedback]
    if {[llength $loads($index)] == 0} {
        error "ECO: offset register $index ([$net getName]) has no reader"
    }
    set names {}
    foreach load $loads($index) {
        lassign $load iterm true
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[expr {$true ? "true" : "inverted"}]"
    }
    puts "ECO: offset\[$index\] inverted on [$net getName], feedback cells [lsort [dict keys $feedback]],\
        readers [join $names { }]"
    puts $record "$index [$net getName] [join $names ,]"
}
close $record

# Take the fillers out and keep their places
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach record $fillers {
    odb::dbInst_destroy [$block findInst [lindex $record 0]]
}
puts "ECO: [llength $fillers] fillers taken out"

# Add the clamp cells
# Each component's 16 registers hold the full offset o, and their nets carry n = !o. The clamped value c lies
# in [-512, 511], so bits 9 to 14 of c equal the sign, and o needs no clamp when bits 9 to 14 all equal the
# sign. Per component, in the inverted polarity that the loads expect:
#   equal_i  = XNOR2(n_i, n_15)                 i = 9 to 14
#   in_range = AND2(AND3(equal_9..11), AND3(equal_12..14))
#   set_one  = NOR2(in_range, n_15)             out of range and positive: c_i = 1
#   !c_i     = AO21(n_i, in_range, set_one)     i = 0 to 8
#   !c_i     = n_15, through one buffer         i = 9 to 14
#   !c_15    = n_15 as before
# Output nets are named after their cell with _out, because a SPEF node of a net named like a cell reads as a
# pin of that cell. LVT cells, like the logic around them.
proc add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: could not create $name of $master"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [odb::dbNet_create $::block ${name}_out]
            $iterm connect $output
        }
    }
    lappend ::clamp_cells $inst
    dict lappend ::component_cells $::component $inst
    return $output
}

# Move each reader to the clamped bit in its own polarity
proc move_loads {loads inverted true} {
    foreach load $loads {
        lassign $load iterm polarity
        lappend ::reader_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [expr {$polarity ? [{*}$true] : $inverted}]
    }
}

set clamp_cells {}
set reader_nets {}
set component_cells [dict create]
foreach component {0 1 2} {
    set base [expr {16 * $component}]
    set sign $offset_net([expr {$base + 15}])
    set prefix eco_clamp_c${component}
    set sign_buffer [add_cell ${prefix}_sign BUFx4f_ASAP7_75t_L [dict create A $sign]]
    set equal {}
    foreach bit {9 10 11 12 13 14} {
        lappend equal [add_cell ${prefix}_equal$bit XNOR2x1_ASAP7_75t_L \
            [dict create A $offset_net([expr {$base + $bit}]) B $sign_buffer]]
    }
    set low [add_cell ${prefix}_equal_low AND3x1_ASAP7_75t_L [dict create A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2]]]
    set high [add_cell ${prefix}_equal_high AND3x1_ASAP7_75t_L [dict create A [lindex $equal 3] B [lindex $equal 4] C [lindex $equal 5]]]
    set in_range [add_cell ${prefix}_in_range AND2x2_ASAP7_75t_L [dict create A $low B $high]]
    set set_one [add_cell ${prefix}_set_one NOR2x1_ASAP7_75t_L [dict create A $in_range B $sign_buffer]]
    for {set bit 0} {$bit < 9} {incr bit} {
        set index [expr {$base + $bit}]
        set output [add_cell ${prefix}_bit$bit AO21x1_ASAP7_75t_L \
            [dict create A1 $offset_net($index) A2 $in_range B $set_one]]
        set placed_near([lindex $::clamp_cells end]) $loads($index)
        # A reader of the true polarity gets an inverter of the clamped bit, made once
        move_loads $loads($index) $output [list apply {{name net} {
            if {[set inst [$::block findInst $name]] ne "NULL"} {
                return [output_net $inst]
            }
            return [add_cell $name INVx1_ASAP7_75t_L [dict create A $net]]
        }} ${prefix}_bit${bit}_true $output]
    }
    foreach bit {9 10 11 12 13 14} {
        move_loads $loads([expr {$base + $bit}]) $sign_buffer [list apply {{name net} {
            if {[set inst [$::block findInst $name]] ne "NULL"} {
                return [output_net $inst]
            }
            return [add_cell $name INVx2_ASAP7_75t_L [dict create A $net]]
        }} ${prefix}_sign_true $sign_buffer]
    }
}
puts "ECO: [llength $clamp_cells] clamp cells added"
foreach inst $clamp_cells {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts "ECO clamp cell: [$inst getName] [[$inst getMaster] getName] $pins"
}

# Place the clamp cells beside the logic that reads the offset
# Each bit's AO21 goes to the middle of its register and that bit's loads, and a component's shared gates to
# the middle of its registers. The legalizer below then moves them to the nearest free sites.
proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
foreach component {0 1 2} {
    set registers {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend registers $register([expr {16 * $component + $bit}])
    }
    foreach inst [dict get $component_cells $component] {
        if {[regexp {_bit(\d+)$} [$inst getName] -> bit]} {
            set near [list $register([expr {16 * $component + $bit}])]
            foreach load $placed_near($inst) {
                lappend near [[lindex $load 0] getInst]
            }
            $inst setLocation {*}[middle $near]
        } else {
            $inst setLocation {*}[middle $registers]
        }
        $inst setPlacementStatus PLACED
    }
}
source $::env(FLOW_SCRIPTS)/connect.tcl

# Time on sign-off's SPEF, with Steiner estimates for the new and changed nets
# The resizer stops with EST-0104 on nets edited outside its own commands, so every net is estimated first
# and the SPEF is then read over the estimates. The offset nets have lost their old loads and are estimated
# again, as are the clamp's own nets.
proc time_on_spef {} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    foreach net $::edited_nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}
set edited_nets [lsort -unique $reader_nets]
for {set index 0} {$index < 48} {incr index} {
    lappend edited_nets $offset_net($index)
}
set edited_nets [lsort -unique $edited_nets]
foreach inst $clamp_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend edited_nets [$iterm getNet]
        }
    }
}
time_on_spef

# Read the functional constraints again as sign-off does, after the SPEF
# The port budgets count from the mean clock arrival, which the constraints measure when they are read, so
# the ports are repaired in sign-off's frame. The result is written out for the port margin below.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $eco_results/6_eco_signoff.sdc
report_eco "clamp inserted"
report_checks -path_delay max -scenes slow -through [get_pins eco_clamp_*/*] -format full -digits 1
report_checks -path_delay min -scenes fast -through [get_pins eco_clamp_*/*] -format full -digits 1

# Swap the cells of the failing setup paths from LVT to SLVT, and then from x1 to x2
# A threshold swap keeps the layout, so no wire changes; a larger cell is legalized and its nets are routed
# again. The resizer is not used for setup here, because it estimates the nets of every cell that it tries
# again and then reads the whole path far slower than the SPEF does.
set report_file $eco_results/6_eco_setup_paths.rpt
for {set round 1} {$round <= 10} {incr round} {
    report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN) -format full > $report_file
    set report [open $report_file]
    set swaps 0
    foreach line [split [read $report] \n] {
        if {![regexp {^\s+\S+\s+\S+ [v^] (\S+)/\S+ \((\S+)_ASAP7_75t_L\)$} $line -> name base]} continue
        if {[string match HB* $base] || [string match *DFF* $base] || [string match ICG* $base]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set slvt [$db findMaster ${base}_ASAP7_75t_SL]
        if {$slvt eq "NULL"} continue
        $inst swapMaster $slvt
        incr swaps
    }
    close $report
    puts "ECO: swap round $round, $swaps cells to SLVT"
    if {$swaps == 0} break
}
for {set round 1} {$round <= 3} {incr round} {
    report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN) -format full > $report_file
    set report [open $report_file]
    set sizes 0
    foreach line [split [read $report] \n] {
        if {![regexp {^\s+\S+\s+\S+ [v^] (\S+)/\S+ \((\S+)x1_ASAP7_75t_(S?L)\)$} $line -> name base vt]} continue
        if {[string match HB* $base] || [string match *DFF* $base] || [string match ICG* $base]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set larger [$db findMaster ${base}x2_ASAP7_75t_$vt]
        if {$larger eq "NULL"} continue
        $inst swapMaster $larger
        incr sizes
    }
    close $report
    puts "ECO: size round $round, $sizes cells to x2"
    if {$sizes == 0} break
}

time_on_spef
report_eco "setup repaired by threshold swaps"
report_checks -path_delay max -scenes slow -from [get_cells u_fit.u_solve.offset*DFFE*] -format end -digits 1
report_checks -path_delay min -scenes fast -to [get_cells u_fit.u_solve.offset*DFFE*] -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1

# Give the input ports the flow's hold margin
# The port's minimum input delay is lowered by the margin for the hold repair and restored after it.
proc set_port_min_delays {offset} {
    set sdc [open $::eco_results/6_eco_signoff.sdc]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^set_input_delay (\S+) -clock (\[get_clocks \{[^\}]*\}\]) -min -add_delay -reference_pin (\[get_pins \{[^\}]*\}\]) (\[get_ports \{[^\}]*\}\])$} \
                $line -> delay clock reference port]} {
            set_input_delay [expr {$delay - $offset}] -clock [subst $clock] -min -reference_pin [subst $reference] [subst $port]
        }
    }
    close $sdc
}
set_port_min_delays $::env(ECO_PORT_HOLD_MARGIN)
report_eco "port hold margin applied"

# Repair hold
# Buffers are neither removed nor cloned, so that every net away from the repair keeps its pins and wires.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal \
    -skip_gate_cloning -verbose
set_port_min_delays 0
report_eco "repaired"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [regsub {_ASAP7_75t_S?L$} [lindex $cell_before($name) 0] {}] eq [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# List the cells that are new, resized or moved
# A swap between LVT and SLVT keeps the cell's pins and outline, so its wires stay.
proc layout_key {cell} {
    lassign $cell master x y
    return [list [regsub {_ASAP7_75t_S?L$} $master {}] $x $y]
}
set changed_cells {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![info exists cell_before($name)] || [layout_key $cell_before($name)] ne [layout_key $now]} {
        lappend changed_cells $inst
    } elseif {$cell_before($name) ne $now} {
        puts "ECO cell swapped: $name [lindex $cell_before($name) 0] -> [lindex $now 0]"
        incr swapped
    }
}
puts "ECO: $swapped cells swapped between LVT and SLVT in place"
puts "ECO: [llength $changed_cells] cells new, resized or moved"
foreach inst $changed_cells {
    set name [$inst getName]
    if {[info exists cell_before($name)]} {
        puts "ECO cell changed: $name $cell_before($name) -> [[$inst getMaster] getName] [$inst getLocation]"
    } else {
        puts "ECO cell added: $name [[$inst getMaster] getName] [$inst getLocation]"
    }
}

# Put back every filler that the changed cells leave free
set bin 5000
foreach inst $changed_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        lappend occupied($x,[expr {[$box yMin] / $bin}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach record $fillers {
    lassign $record name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set free 1
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        if {![info exists occupied($bx,[expr {[$box yMin] / $bin}])]} continue
        foreach other $occupied($bx,[expr {[$box yMin] / $bin}]) {
            lassign $other x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                set free 0
            }
        }
    }
    if {$free} {
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "ECO: [expr {[llength $fillers] - $restored}] fillers left out where cells were added"
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells changed
set touched {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        lappend touched $net
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Write the database and the nets to route
report_eco "placed"
set names {}
foreach net $touched {
    lappend names [$net getName]
}
set list [open $eco_results/6_eco_nets.txt w]
puts $list [join $names \n]
close $list
set list [open $eco_results/6_eco_cells.txt w]
foreach inst $changed_cells {
    puts $list [$inst getName]
}
close $list
puts "ECO: [llength $names] nets to route: [join $names {, }]"
write_db $eco_results/6_eco_placed.odb
