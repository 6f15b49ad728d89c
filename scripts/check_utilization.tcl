# Outline and utilization check

proc finish {verdict} {
    puts "CHECK utilization $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Sum cell and macro area, leaving out taps, fill and decap
proc design_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set physical 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master getType] eq "BLOCK"} {
            set macros [expr {$macros + $area}]
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros $physical]
}

set results build/flow/results/asap7/aloe_lic/base
set floorplan_file [expr {[info exists ::env(UTILIZATION_FLOORPLAN_ODB)] ? $::env(UTILIZATION_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(UTILIZATION_PLACED_ODB)] ? $::env(UTILIZATION_PLACED_ODB) : "$results/3_place.odb"}]
foreach file [list $floorplan_file $placed_file] {
    if {![file exists $file]} {
        finish "FAIL: no database at $file"
    }
}
set failures {}

# Read the floorplan
puts "utilization: reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline
# The die is the outline that the decoder top sees. Row and site rounding moves its aspect by well under 0.5%, so 1% is allowed.
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_width <= 0 || $core_width <= 0} {
    finish "FAIL: $floorplan_file has no die or core area"
}
set rectangle [[$block getDieAreaPolygon] isRect]
set aspect [expr {$die_height / $die_width}]
puts [format "utilization: die %.3f x %.3f um, aspect %.4f%s" $die_width $die_height $aspect [expr {$rectangle ? "" : ", not a rectangle"}]]
puts [format "utilization: core %.3f x %.3f um, aspect %.4f" $core_width $core_height [expr {$core_height / $core_width}]]
if {!$rectangle} {
    lappend failures "the die is not a rectangle"
}
if {$die_height <= $die_width} {
    lappend failures "the die is not taller than wide"
}
if {abs($aspect / 1.5 - 1.0) > 0.01} {
    lappend failures [format "die aspect %.4f is more than 1%% from 3:2" $aspect]
}

# Check the starting utilization
# Cells count as the floorplan holds them, with the scan flops already swapped in. Taps are left out.
lassign [design_area $block] cells macros physical
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "utilization: %.1f um2 of cells, %.1f um2 of macros, %.1f um2 of taps, core %.1f um2" $cells $macros $physical $core_area]
puts [format "utilization: starting utilization %.2f%% (%.2f%% with taps), target 52%% within 1 point" \
    $utilization [expr {100.0 * ($cells + $macros + $physical) / $core_area}]]
set synth_file $results/1_synth.odb
if {[file exists $synth_file]} {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_file
    lassign [design_area [[$synth_db getChip] getBlock]] synth_cells synth_macros
    puts [format "utilization: the synthesized netlist alone gives %.2f%%, %.1f um2 less than the floorplan" \
        [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}] [expr {$cells - $synth_cells}]]
}
if {abs($utilization - 52.0) > 1.0} {
    lappend failures [format "starting utilization %.2f%% is more than 1 point from 52%%" $utilization]
}

# Report the placed utilization
puts "utilization: reading $placed_file"
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_file
set placed_block [[$placed_db getChip] getBlock]
lassign [design_area $placed_block] placed_cells placed_macros placed_physical
set placed_core [$placed_block getCoreArea]
if {[$placed_core dx] != [$core dx] || [$placed_core dy] != [$core dy]} {
    lappend failures "the placed core differs from the floorplan's"
}
puts [format "utilization: placed utilization %.2f%%, %.1f um2 of cells, %+.1f%% cell area since the floorplan" \
    [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}] $placed_cells [expr {100.0 * ($placed_cells / $cells - 1.0)}]]

if {[llength $failures]} {
    finish "FAIL: [join $failures {, }]"
}
finish PASS
