# Outline and utilization check

proc finish {verdict} {
    puts "CHECK utilization $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc read_block {file} {
    puts "utilization: reading $file"
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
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

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/aloe_lic/base"}]
set synth_file [expr {[info exists ::env(UTILIZATION_SYNTH_ODB)] ? $::env(UTILIZATION_SYNTH_ODB) : "$results/1_synth.odb"}]
set floorplan_file [expr {[info exists ::env(UTILIZATION_FLOORPLAN_ODB)] ? $::env(UTILIZATION_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(UTILIZATION_PLACED_ODB)] ? $::env(UTILIZATION_PLACED_ODB) : "$results/3_place.odb"}]
foreach file [list $synth_file $floorplan_file $placed_file] {
    if {![file exists $file]} {
        finish "FAIL: no database at $file"
    }
}

# Note a synthesized database older than its netlist
# The flow links 1_synth.v into 1_synth.odb, so a newer netlist can mean a stale area. It is only noted,
# because a copied build folder need not keep the files' times.
set synth_netlist [file rootname $synth_file].v
if {[file exists $synth_netlist] && [file mtime $synth_netlist] > [file mtime $synth_file]} {
    puts "utilization: note: $synth_file is older than $synth_netlist"
}
set failures {}

# Read the floorplan
set block [read_block $floorplan_file]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_width <= 0 || $core_width <= 0} {
    finish "FAIL: $floorplan_file has no die or core area"
}

# Check the outline
# The die is the outline that the decoder top sees, so its aspect is judged, not the core's.
set rectangle [[$block getDieAreaPolygon] isRect]
set aspect [expr {$die_height / $die_width}]
puts [format "utilization: die %.3f x %.3f um, %.1f um2, aspect %.4f%s" $die_width $die_height \
    [expr {$die_width * $die_height}] $aspect [expr {$rectangle ? "" : ", not a rectangle"}]]
puts [format "utilization: core %.3f x %.3f um at %.3f %.3f, aspect %.4f" $core_width $core_height \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {$core_height / $core_width}]]
if {!$rectangle} {
    lappend failures "the die is not a rectangle"
}
if {$die_height <= $die_width} {
    lappend failures "the die is not taller than wide"
}
if {abs($aspect / 1.5 - 1.0) > 0.005} {
    lappend failures [format "die aspect %.4f is more than 0.5%% from 1.5" $aspect]
}

# Check the starting utilization
# Cells count as synthesis mapped them, before the scan swap and the taps, as the outline is sized.
lassign [design_area [read_block $synth_file]] synth_cells synth_macros
if {$synth_cells <= 0 || $synth_macros <= 0} {
    finish [format "FAIL: %s holds %.1f um2 of cells and %.1f um2 of macros" $synth_file $synth_cells $synth_macros]
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
puts [format "utilization: synthesized netlist %.1f um2 of cells and %.1f um2 of macros, core %.1f um2" \
    $synth_cells $synth_macros $core_area]
puts [format "utilization: starting utilization %.2f%%, target 52%% within 1 point" $utilization]
if {abs($utilization - 52.0) > 1.0} {
    lappend failures [format "starting utilization %.2f%% is more than 1 point from 52%%" $utilization]
}

# Report the floorplan after the scan swap and taps
lassign [design_area $block] cells macros physical
puts [format "utilization: floorplan %.1f um2 of cells (%+.1f%% since synthesis), %.1f um2 of macros, %.1f um2 of taps" \
    $cells [expr {100.0 * ($cells / $synth_cells - 1.0)}] $macros $physical]
puts [format "utilization: floorplan utilization %.2f%%, %.2f%% with taps" \
    [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * ($cells + $macros + $physical) / $core_area}]]

# Report the placed utilization
set placed_block [read_block $placed_file]
lassign [design_area $placed_block] placed_cells placed_macros placed_physical
set placed_core [$placed_block getCoreArea]
set placed_core_area [expr {double([$placed_core dx]) * [$placed_core dy] / ($dbu * $dbu)}]
if {[$placed_core dx] != [$core dx] || [$placed_core dy] != [$core dy]} {
    puts [format "utilization: note: the placed core is %.3f x %.3f um, not the floorplan's" \
        [expr {double([$placed_core dx]) / $dbu}] [expr {double([$placed_core dy]) / $dbu}]]
}
puts [format "utilization: placed utilization %.2f%%, %.1f um2 of cells, %+.1f%% cell area since the floorplan" \
    [expr {100.0 * ($placed_cells + $placed_macros) / $placed_core_area}] $placed_cells \
    [expr {100.0 * ($placed_cells / $cells - 1.0)}]]

if {[llength $failures]} {
    finish "FAIL: [join $failures {, }]"
}
finish PASS
