# Aloe-LIC outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_target [expr {$area / 0.52}]

# Put every edge on one grid
# 2.16 um holds whole sites (0.054 um), rows (0.270 um) and tracks of M1 to M5, M8 and M9 (0.036, 0.048 and
# 0.080 um). The 0.064 um tracks of M6 and M7 are left off it, because with the rows they allow only 17.28 um steps.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set grid [expr {round(2.16 * $dbu)}]
foreach pitch [list [$site getWidth] [$site getHeight] [expr {round(0.036 * $dbu)}] [expr {round(0.048 * $dbu)}] \
        [expr {round(0.080 * $dbu)}]] {
    if {$grid % $pitch} {
        error "Outline: the 2.16 um grid is not a multiple of $pitch database units"
    }
}

# Keep one grid step between die and core for the pins and their first wires
set margin $grid

# Size the die 3:2, taller than wide, from (width - 2 margin) (1.5 width - 2 margin) = core area
# The width steps by two grid units, so that the height of 1.5 times the width stays on the grid.
set core_target_dbu [expr {$core_target * $dbu * $dbu}]
set width_needed [expr {(5.0 * $margin + sqrt(double($margin) * $margin + 6.0 * $core_target_dbu)) / 3.0}]
set die_width [expr {2 * $grid * int(ceil($width_needed / (2.0 * $grid)))}]
set die_height [expr {$die_width * 3 / 2}]

# Fill the inner width and round the core height to the grid
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$grid * round($core_target_dbu / $core_width / $grid)}]
set core_height [expr {min($core_height, $die_height - 2 * $margin)}]

# Centre the core, putting an odd spare grid step above it
set core_x $margin
set core_y [expr {$margin + $grid * (($die_height - 2 * $margin - $core_height) / (2 * $grid))}]

# Hand the outline to the floorplan
proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set ::env(DIE_AREA) "0 0 [microns $die_width] [microns $die_height]"
set ::env(CORE_AREA) [join [list [microns $core_x] [microns $core_y] [microns [expr {$core_x + $core_width}]] \
    [microns [expr {$core_y + $core_height}]]]]
puts [format "Outline: %.1f um2 of cells and macros, %.1f um2 of core needed for 52%%" $area $core_target]
puts [format "Outline: die %s x %s um (%.1f um2), core %s x %s um at %s %s, starting utilization %.2f%%" \
    [microns $die_width] [microns $die_height] [expr {double($die_width) * $die_height / ($dbu * $dbu)}] \
    [microns $core_width] [microns $core_height] [microns $core_x] [microns $core_y] \
    [expr {100.0 * $area * $dbu * $dbu / (double($core_width) * $core_height)}]]
