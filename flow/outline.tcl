# Aloe-LIC outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core for 52% utilization, 3:2 taller than wide, on the site and row grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$area / 0.52}]
set core_width [expr {ceil(sqrt($core_area / 1.5) / $site_width) * $site_width}]
set core_height [expr {ceil(1.5 * $core_width / $row_height) * $row_height}]

# Keep 2.16 um between die and core, a whole number of sites and rows, for the pins and their first wires.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: %.0f um2 of cells and macros, core %.3f x %.3f um, die %s" \
    $area $core_width $core_height $::env(DIE_AREA)]
