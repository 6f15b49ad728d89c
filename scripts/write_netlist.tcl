# Final netlist view

source [file join [file dirname [info script]] views_common.tcl]

set odb_file [views_input VIEWS_ODB]
set part [views_part]

views_read_db $odb_file
set block [ord::get_db_block]

# Find the physical-only masters: taps, fill, decap, end caps and antenna cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[lsearch -glob {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*} [$master getType]] >= 0} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
puts "views: leaving out $removed physical-only instances of [llength $physical] masters"

write_verilog -remove_cells $physical $part

# Check that no physical-only cell is left
set text [views_read $part]
set instances [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s+\(} $text]
puts "views: [file tail $::env(VIEWS_OUT)] holds $instances instances of [llength [$block getInsts]] in the database"
foreach name $physical {
    if {[regexp -line "^\\s+$name\\s" $text]} {
        views_fail "[file tail $::env(VIEWS_OUT)] still holds $name"
    }
}
if {$instances != [llength [$block getInsts]] - $removed} {
    views_fail "expected [expr {[llength [$block getInsts]] - $removed}] instances"
}

# Check that every signal port is declared with its bit
set declared {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    dict set declared $name [list $msb $lsb]
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $declared $base]} {
            views_fail "port $name is not declared"
        }
        lassign [dict get $declared $base] msb lsb
        if {$msb eq "" || $bit > max($msb, $lsb) || $bit < min($msb, $lsb)} {
            views_fail "port $name is outside the declared $base"
        }
    } elseif {![dict exists $declared $name] || [dict get $declared $name] ne {{} {}}} {
        views_fail "port $name is not declared"
    }
}
puts "views: all $ports signal ports declared"
views_keep $part
