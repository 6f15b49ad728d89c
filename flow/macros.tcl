# Aloe-LIC macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Macro placement: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-28s %-4s at %8.3f %8.3f" $name $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# Snap a position down to a multiple of the pitch
# Macro origins on the 48 nm M4 pitch put every SRAM pin on a routing track.
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Leave a band under the top edge for win_load above the banks and cmd_unit at the right.
set top [snap [expr {$core_top - 10.0}] 0.048]

# Place the window banks in three rows at the upper left
# Bank Ak is mirrored so that its pins face east, and bank Bk faces west across the channel of row k. Rows
# stand 1.008 um apart, because with abutting rows the lowest read-data pin of each bank lies within the M4
# spacing of the bank below it, which the router could not mend (run 006).
set channel [snap 20.0 0.054]
set row_gap 1.008
for {set bank 0} {$bank < 3} {incr bank} {
    set bank_a [find_macro fakeram_256x64 u_win_ram_a${bank}*]
    set bank_b [find_macro fakeram_256x64 u_win_ram_b${bank}*]
    set width [microns [[$bank_a getMaster] getWidth]]
    set height [microns [[$bank_a getMaster] getHeight]]
    set y [expr {$top - ($bank + 1) * $height - $bank * $row_gap}]
    place_at $bank_a $core_left $y MY
    place_at $bank_b [expr {$core_left + $width + $channel}] $y R0
}

# Place the template slots flush with the right edge in its upper half, pins facing west, as far apart as the rows
for {set slot 0} {$slot < 2} {incr slot} {
    set inst [find_macro fakeregfile_128x64 u_tmpl_ram${slot}*]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    place_at $inst [expr {$core_right - $width}] [expr {$top - ($slot + 1) * $height - $slot * $row_gap}] R0
}

# Limit cell density in the bank channels
# The channels hold the set select, crossbar and line cache of each row, but also the wires and hold buffers of every bank pin,
# so global placement may fill only half of them. The blockages are soft because detailed placement takes any other kind as hard.
for {set bank 0} {$bank < 3} {incr bank} {
    set a_box [[find_macro fakeram_256x64 u_win_ram_a${bank}*] getBBox]
    set b_box [[find_macro fakeram_256x64 u_win_ram_b${bank}*] getBBox]
    set blockage [odb::dbBlockage_create $block [$a_box xMax] [$a_box yMin] [$b_box xMin] [$a_box yMax]]
    $blockage setSoft
    $blockage setMaxDensity 50
}
