# Layout picture boxes

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Write the die outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each instance under its unit
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        set unit macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set unit tap
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[string match eco_clamp_* [$inst getName]]} {
        set unit eco_clamp
    } elseif {![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        set unit other
    }
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            puts $out "pin [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]"
        }
    }
}
close $out
puts "layout picture: boxes written to $::env(BOXES)"
