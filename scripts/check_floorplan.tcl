# Aloe-LIC floorplan and scan check

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set synth_file "$::env(RESULTS_DIR)/1_synth.odb"
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

puts "Floorplan check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the outline against the synthesized area at 52% and 3:2
puts "Floorplan check: outline"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($synth_dbu * $synth_dbu)}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {$synth_area / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "  core %.3f x %.3f um, starting utilization %.2f%%, aspect %.3f" \
    $core_width $core_height [expr {100 * $utilization}] $aspect]
if {abs($utilization - 0.52) > 0.005} {
    fail [format "starting utilization %.2f%% is not 52%%" [expr {100 * $utilization}]]
}
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f is not 3:2 taller than wide" $aspect]
}

# Find the macros by master and name
proc macro {master_name pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    fail "no $master_name matches $pattern"
    return ""
}

# Check orientation and position of each window bank
puts "Floorplan check: window banks"
set core_top [microns [$core yMax]]
for {set bank 0} {$bank < 3} {incr bank} {
    set bank_a [macro fakeram_256x64 u_win_ram_a${bank}*]
    set bank_b [macro fakeram_256x64 u_win_ram_b${bank}*]
    if {$bank_a eq "" || $bank_b eq ""} continue
    set box_a [$bank_a getBBox]
    set box_b [$bank_b getBBox]
    set channel [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
    puts [format "  row %d: %s %s at %.3f, %s %s, channel %.3f um" $bank [$bank_a getName] \
        [$bank_a getOrient] [microns [$box_a yMin]] [$bank_b getName] [$bank_b getOrient] $channel]
    if {[$bank_a getOrient] ne "MY"} {
        fail "[$bank_a getName] is [$bank_a getOrient], its pins must face east (MY)"
    }
    if {[$bank_b getOrient] ne "R0"} {
        fail "[$bank_b getName] is [$bank_b getOrient], its pins must face west (R0)"
    }
    if {[$box_a yMin] != [$box_b yMin]} {
        fail "banks a$bank and b$bank are not in one row"
    }
    if {$channel < 18 || $channel > 22} {
        fail [format "channel of row %d is %.3f um, not about 20" $bank $channel]
    }
    if {[$box_a xMin] != [$core xMin]} {
        fail "[$bank_a getName] is not at the left edge of the core"
    }
    if {[microns [$box_a yMin]] < [microns [$core yMin]] + $core_height / 3} {
        fail "[$bank_a getName] is not in the upper two thirds of the core"
    }
}

# Check the template slots
puts "Floorplan check: template slots"
for {set slot 0} {$slot < 2} {incr slot} {
    set inst [macro fakeregfile_128x64 u_tmpl_ram${slot}*]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    puts [format "  %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is [$inst getOrient], its pins must face west (R0)"
    }
    if {[$box xMax] != [$core xMax]} {
        fail "[$inst getName] is not at the right edge of the core"
    }
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        fail "[$inst getName] is not in the upper half"
    }
}

# Check the keep-outs: no row within 2 um of a macro, and no row under 14 um beside one
puts "Floorplan check: keep-outs"
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set strip [expr {14 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] - [$row_box xMin] < $strip} {
        fail [format "row %s is %.3f um long, too short for a tap" [$row getName] [microns [expr {[$row_box xMax] - [$row_box xMin]}]]]
    }
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr channel_blockages
    }
}
puts "  $channel_blockages channel blockages"
if {$channel_blockages != 3} {
    fail "$channel_blockages density blockages in the bank channels, expected 3"
}

# Check the pin side of every port
puts "Floorplan check: pins"
set sides {
    cmd_* top win_* top
    nbr_* right pred_in_* right pred_out_* right mv_* right
    core_clk left rst_n left
    scan_* bottom
}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {[$box xMin] <= [$die xMin]} {
        set side left
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
    } else {
        set side top
    }
    dict incr counts $side
    if {$side ne $expected} {
        fail "$name is on the $side edge, expected $expected"
    }
    if {$layer > 7} {
        fail "$name is on routing level $layer, above M7"
    }
    if {$name in {core_clk rst_n} && [microns [$box yMin]] > 10} {
        fail [format "%s stands %.3f um up the left edge, not near the lower-left corner" $name [microns [$box yMin]]]
    }
}
puts "  pins per edge: $counts"

# Check the routing layers of the flow and of the grid
puts "Floorplan check: layers"
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set supply_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} {
                fail "signal net [$net getName] has a special wire on $layer"
            }
            if {$supply} {
                dict set supply_layers $layer 1
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
puts "  grid layers: [lsort [dict keys $supply_layers]]"
foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        fail "the grid has no $layer"
    }
}

# Trace every scan chain from scan_in to scan_out through buffers and inverters
puts "Floorplan check: scan chains"
proc next_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$pin eq "SI"} {
                lappend loads [list flop $inst]
            }
        }
    }
    return $loads
}

# Mark the synchroniser's first stage, reached from rst_n through buffers and inverters only
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            dict set first_stage [$inst getName] 1
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set seen {}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set length 0
    set last ""
    set loads [next_loads [$scan_in getNet]]
    set ended 0
    while {1} {
        if {[llength $loads] != 1} {
            fail "chain $chain branches or breaks after $length flops ($loads)"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            }
            set ended 1
            break
        }
        if {[dict exists $seen [$object getName]]} {
            fail "chain $chain runs into [$object getName] twice"
            break
        }
        dict set seen [$object getName] 1
        incr length
        set last $object
        set loads [next_loads [[$object findITerm QN] getNet]]
    }
    lappend lengths $length
    if {$ended && $last ne "" && [dict exists $first_stage [$last getName]]} {
        fail "chain $chain ends on the synchroniser's first stage [$last getName]"
    }
}
puts "  chain lengths: $lengths, $scan_flops scan flops"
if {[llength $lengths] == 16} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains range from $shortest to $longest flops"
    }
}
if {[dict size $seen] != $scan_flops} {
    fail "[dict size $seen] of $scan_flops scan flops are on a chain"
}

if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check: passed"
