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

# Map each net of a register's D cone to its distance from the D pin
proc d_cone {register depth} {
    set net [[$register findITerm D] getNet]
    set level [dict create $net 0]
    set frontier [list $net]
    for {set step 1} {$step <= $depth} {incr step} {
        set next {}
        foreach net $frontier {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set input [$iterm getNet]
                if {![dict exists $level $input]} {
                    dict set level $input $step
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return $level
}

# Evaluate a cell's output from its Liberty function
proc cell_output {inst values_name} {
    upvar $values_name values
    set master [[$inst getMaster] getName]
    if {![info exists ::cell_function($master)]} {
        foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
            if {[get_property $port direction] eq "output"} {
                set ::cell_function($master) [$port function]
            }
        }
    }
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]} $::cell_function($master)] {
        switch -- $token {
            "*" {append expression " && "}
            "+" {append expression " || "}
            "!" - "^" - "(" - ")" {append expression $token}
            default {
                set net [[$inst findITerm $token] getNet]
                append expression [cone_value $net values]
            }
        }
    }
    return [expr $expression ? 1 : 0]
}

proc cone_value {net values_name} {
    upvar $values_name values
    if {[info exists values($net)]} {
        return $values($net)
    }
    set values($net) [cell_output [[$net getFirstOutput] getInst] values]
    return $values($net)
}

# Find each bit of offset_full, the nearest net that all three components' D cones share
# Synthesis has merged the register enable into the bus logic, so a bit reaches D directly, through a NAND2
# with the enable or inverted. The bit's polarity comes from evaluating the few gates in between.
set offset_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set cones {}
    foreach component {0 1 2} {
        lappend cones [d_cone $register([expr {16 * $component + $bit}]) 2]
    }
    set best {}
    dict for {net level} [lindex $cones 0] {
        if {$level == 0 || ![dict exists [lindex $cones 1] $net] || ![dict exists [lindex $cones 2] $net]} continue
        set depth [expr {max($level, [dict get [lindex $cones 1] $net], [dict get [lindex $cones 2] $net])}]
        lappend best [list $depth $net]
    }
    set best [lsort -integer -index 0 $best]
    if {[llength $best] == 0 || ([llength $best] > 1 && [lindex $best 0 0] == [lindex $best 1 0])} {
        error "ECO: no single offset_full net for bit $bit: $best"
    }
    lassign [lindex $best 0] depth net
    if {[llength [$net getITerms]] != 4} {
        error "ECO: offset_full bit $bit ([$net getName]) has [expr {[llength [$net getITerms]] - 1}] loads, not 3"
    }

    set polarity {}
    foreach component {0 1 2} cone $cones {
        set d_net [[$register([expr {16 * $component + $bit}]) findITerm D] getNet]
        set leaves {}
        dict for {other level} $cone {
            if {$other eq $net} continue
            set driver [$other getFirstOutput]
            if {$level == $depth || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                lappend leaves $other
            }
        }
        for {set pattern 0} {$pattern < (1 << [llength $leaves])} {incr pattern} {
            set outputs {}
            foreach value {0 1} {
                array unset values
                set values($net) $value
                foreach leaf $leaves shift [lsearch -all $leaves *] {
                    set values($leaf) [expr {($pattern >> $shift) & 1}]
                }
                lappend outputs [cone_value $d_net values]
            }
            if {[lindex $outputs 0] != [lindex $outputs 1]} {
                lappend polarity [lindex $outputs 1]
            }
        }
    }
    set polarity [lsort -unique $polarity]
    if {[llength $polarity] != 1} {
        error "ECO: offset_full bit $bit ([$net getName]) has no single polarity at D"
    }
    set offset_net($bit) $net
    set offset_true($bit) $polarity
    lappend offset_nets $net
    puts "ECO: offset_full\[$bit\] [expr {$polarity ? "is" : "inverted is"}] net [$net getName], depth $depth, loads\
        [lrange [net_pins $net] 0 end]"
}
puts "ECO: [llength [lsort -unique $offset_nets]] offset_full nets"
if {[llength [lsort -unique $offset_nets]] != 16} {
    error "ECO: expected 16 offset_full nets"
}
set record [open $eco_results/6_eco_offset_nets.txt w]
for {set bit 0} {$bit < 16} {incr bit} {
    puts $record "$bit [$offset_net($bit) getName] $offset_true($bit)"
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
# A clamped value lies in [-512, 511], so bits 9 to 14 of the result equal the sign, and bits 0 to 8 are
# sign ? (bit & all of bits 9 to 14) : (bit | any of bits 9 to 14). The sign arrives last, so it only selects
# in the final AOI22. Each gate takes a bit in the polarity that its net carries, and each output is
# driven in the polarity that its loads expect. Output nets are named after their cell with _out, because
# a SPEF node of a net named like a cell reads as a pin of that cell.
proc add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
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
    return $output
}

proc literal {bit true} {
    if {$::offset_true($bit) == $true} {
        return $::offset_net($bit)
    }
    if {![info exists ::inverse($bit)]} {
        set ::inverse($bit) [add_cell eco_clamp_bit${bit}_inverse INVx2_ASAP7_75t_SL [dict create A $::offset_net($bit)]]
    }
    return $::inverse($bit)
}

proc move_loads {net loads output} {
    foreach iterm $loads {
        if {[$iterm isInputSignal] && [lsearch -exact $::clamp_cells [$iterm getInst]] < 0} {
            $iterm disconnect
            $iterm connect $output
        }
    }
}

# Drive the sign in both polarities, for the selects and for the upper bits
proc sign_driver {name true} {
    set master [expr {$::offset_true(15) == $true ? "BUFx4f_ASAP7_75t_SL" : "INVx3_ASAP7_75t_SL"}]
    return [add_cell $name $master [dict create A $::offset_net(15)]]
}

# Reduce bits 9 to 11 and 12 to 14, each group in the polarity that most of its nets carry
proc group_signal {group kind} {
    set key $group,$kind
    if {[info exists ::group_net($key)]} {
        return $::group_net($key)
    }
    set bits [expr {$group == 1 ? {9 10 11} : {12 13 14}}]
    set true 0
    foreach bit $bits {
        incr true $::offset_true($bit)
    }
    set true [expr {$true >= 2}]
    set pins {}
    foreach pin {A B C} bit $bits {
        dict set pins $pin [literal $bit $true]
    }
    # all, any, not all and none of the bits, from true or from inverted nets
    set cells [expr {$true ? {all AND3x1 any OR3x1 not_all NAND3x1 none NOR3x1}
                           : {all NOR3x1 any NAND3x1 not_all OR3x1 none AND3x1}}]
    set ::group_net($key) [add_cell eco_clamp_${kind}$group [dict get $cells $kind]_ASAP7_75t_SL $pins]
    return $::group_net($key)
}

set clamp_cells {}
for {set bit 0} {$bit < 15} {incr bit} {
    set loads($bit) [$offset_net($bit) getITerms]
}
set select [sign_driver eco_clamp_select 1]
set select_n [sign_driver eco_clamp_select_n 0]
foreach bit {9 10 11 12 13 14} {
    if {![info exists sign_out($offset_true($bit))]} {
        set sign_out($offset_true($bit)) [sign_driver eco_clamp_sign[expr {$offset_true($bit) ? "" : "_n"}] $offset_true($bit)]
    }
    move_loads $offset_net($bit) $loads($bit) $sign_out($offset_true($bit))
}
for {set bit 0} {$bit < 9} {incr bit} {
    set net $offset_net($bit)
    if {$offset_true($bit)} {
        set high [add_cell eco_clamp_high$bit NAND3x1_ASAP7_75t_SL \
            [dict create A $net B [group_signal 1 all] C [group_signal 2 all]]]
        set low [add_cell eco_clamp_low$bit NOR3x1_ASAP7_75t_SL \
            [dict create A $net B [group_signal 1 any] C [group_signal 2 any]]]
    } else {
        set high [add_cell eco_clamp_high$bit NOR3x1_ASAP7_75t_SL \
            [dict create A $net B [group_signal 1 not_all] C [group_signal 2 not_all]]]
        set low [add_cell eco_clamp_low$bit NAND3x1_ASAP7_75t_SL \
            [dict create A $net B [group_signal 1 none] C [group_signal 2 none]]]
    }
    set output [add_cell eco_clamp_offset$bit AOI22x1_ASAP7_75t_SL \
        [dict create A1 $select A2 $high B1 $select_n B2 $low]]
    move_loads $net $loads($bit) $output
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

# Place the clamp cells beside the registers' D logic, which the offset_full nets already reach
# Each bit's gates go to the middle of that bit's old loads, and the shared gates to the middle of all of
# them, so that only the offset_full nets run the long way, as they did before.
proc middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set all_loads {}
for {set bit 0} {$bit < 15} {incr bit} {
    set old_loads($bit) {}
    foreach iterm $loads($bit) {
        if {[$iterm isInputSignal] && [lsearch -exact $clamp_cells [$iterm getInst]] < 0} {
            lappend old_loads($bit) $iterm
        }
    }
    lappend all_loads {*}$old_loads($bit)
}
foreach inst $clamp_cells {
    if {[regexp {^eco_clamp_(high|low|offset)(\d+)$} [$inst getName] -> kind bit]} {
        $inst setLocation {*}[middle $old_loads($bit)]
    } else {
        $inst setLocation {*}[middle $all_loads]
    }
    $inst setPlacementStatus PLACED
}
source $::env(FLOW_SCRIPTS)/connect.tcl

# Time on sign-off's SPEF, with Steiner estimates for the new and changed nets
# The resizer stops with EST-0104 on nets edited outside its own commands, so every net is estimated first
# and the SPEF is then read over the estimates. The offset_full nets have lost their old loads and are
# estimated again.
proc time_on_spef {} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    foreach net $::edited_nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}
set edited_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend edited_nets $offset_net($bit)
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

# Delay the offset registers' clock by a chain of buffers on each of their leaf nets
# The clamp adds gates to the latest bits of the fit. The registers' own paths out to the apply unit have
# hundreds of ps to spare, and their leaves are among the earliest of the tree, so the delay moves neither
# the insertion range nor the skew.
if {$::env(ECO_SKEW_CELL) ne ""} {
    foreach index [lsort -integer [array names register]] {
        set clock [[$register($index) findITerm CLK] getNet]
        lappend clock_pins([$clock getName]) [$register($index) findITerm CLK]
    }
    set leaf 0
    set clock_buffers {}
    foreach name [lsort [array names clock_pins]] {
        set clock [$block findNet $name]
        set delayed $clock
        set stage 0
        foreach master $::env(ECO_SKEW_CELL) {
            set buffer [odb::dbInst_create $block [$db findMaster $master] eco_clamp_clock${leaf}_$stage]
            [$buffer findITerm A] connect $delayed
            set delayed [odb::dbNet_create $block eco_clamp_clock${leaf}_${stage}_out]
            $delayed setSigType CLOCK
            [$buffer findITerm Y] connect $delayed
            lappend clock_buffers $buffer
            incr stage
        }
        set x 0
        set y 0
        foreach iterm $clock_pins($name) {
            $iterm disconnect
            $iterm connect $delayed
            lassign [[$iterm getInst] getLocation] register_x register_y
            incr x $register_x
            incr y $register_y
        }
        foreach buffer $clock_buffers {
            $buffer setLocation [expr {$x / [llength $clock_pins($name)]}] [expr {$y / [llength $clock_pins($name)]}]
            $buffer setPlacementStatus PLACED
            lappend clamp_cells $buffer
            lappend edited_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
        }
        set clock_buffers {}
        puts "ECO: eco_clamp_clock${leaf} ($::env(ECO_SKEW_CELL)) delays [llength $clock_pins($name)] offset registers on $name"
        incr leaf
    }
    source $::env(FLOW_SCRIPTS)/connect.tcl
}
time_on_spef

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
report_eco "setup repaired by threshold swaps and clock delay"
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
puts "ECO: [llength $names] nets to route: [join $names {, }]"
write_db $eco_results/6_eco_placed.odb
