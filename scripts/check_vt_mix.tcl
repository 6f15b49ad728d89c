# Vt mix check

proc finish {verdict} {
    puts "CHECK vt_mix $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/aloe_lic/base"}]
set odb_file [expr {[info exists ::env(VT_MIX_ODB)] ? $::env(VT_MIX_ODB) : "$results/6_final.odb"}]
if {![file exists $odb_file]} {
    finish "FAIL: no database at $odb_file"
}
puts "vt_mix: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count standard cells by flavour
# Tap, fill and decap cells are physical only and are left out, which also keeps them from diluting the SLVT share.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
        dict incr counts $flavour
    } else {
        finish "FAIL: cannot tell the flavour of $master_name ([$inst getName])"
    }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
    finish "FAIL: no standard cells in $odb_file"
}
puts "vt_mix: $total standard cells, $physical tap, fill and decap cells not counted, $macros macros"
puts [format "vt_mix: %-6s %8s %8s" Flavour Cells Share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "vt_mix: %-6s %8d %7.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}

# Judge the SLVT share
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 32.0} {
    finish [format "FAIL: SLVT is %.2f%% of %d cells, above 32%%" $share $total]
}
puts [format "vt_mix: SLVT is %.2f%% of %d cells, at most 32%% allowed" $share $total]
finish PASS
