# LEF abstract view

source [file join [file dirname [info script]] views_common.tcl]

set odb_file [views_input VIEWS_ODB]
set part [views_part]

views_read_db $odb_file
write_abstract_lef -bloat_occupied_layers $part

# Collect each pin's use and layers, and the obstructed layers
set pin ""
set uses {}
set pin_layers {}
set obstructions {}
foreach line [split [views_read $part] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set pin_layers $pin {}
    } elseif {[regexp {^  OBS$} $line]} {
        set pin OBS
    } elseif {[regexp {^  END} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;$} $line -> use]} {
        dict set uses $pin $use
    } elseif {$pin eq "OBS" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        dict set obstructions $layer 1
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        dict lappend pin_layers $pin $layer
    }
}

# Check every port, the supply pins and the obstructions
# The abstract obstructs every layer that the block occupies, so a routed block shows M1 to M7.
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name] || ![llength [dict get $pin_layers $name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    views_fail "[llength $missing] ports have no pin shape in the abstract, first [lindex $missing 0]"
}
set counts {}
dict for {name layers} $pin_layers {
    dict incr counts [lindex $layers 0]
}
puts "views: [dict size $pin_layers] pins, by layer: $counts"
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
        views_fail "the abstract has no $use pin $name"
    }
    puts "views: supply pin $name on [lsort -unique [dict get $pin_layers $name]]"
}
puts "views: obstructions on [dict keys $obstructions]"
set lacking {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        lappend lacking $layer
    }
}
if {[llength $lacking]} {
    views_fail "the abstract has no obstruction on [join $lacking { }]"
}
views_keep $part
