# Timing corner setup

set corner $::env(CHECK_CORNER)
set odb_file $::env(CHECK_ODB)
if {$corner ni {SS TT FF}} {
    error "corner $corner is not SS, TT or FF"
}
if {![file exists $odb_file]} {
    error "no database at $odb_file"
}

# Read every flavour's libraries and the macros' typical views
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries $flow_home/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libraries/asap7sc7p5t_$name
    }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_128x64.lib
puts "$check_name: $corner, reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Tell whether the database is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Find parasitics no older than the database
# Sign-off reads the final database and extracts each corner on its own, so once its parasitics folder exists
# the final database takes this corner's file by name, and a missing or older one stops the check. Without
# that folder, as in sign-off's own copy of the project for its faults check, a SPEF extracted here comes next.
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set final_file [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/aloe_lic/base"}]/6_final.odb
set signoff_dir [expr {[info exists ::env(CHECK_SIGNOFF_DIR)] ? $::env(CHECK_SIGNOFF_DIR) : "build/signoff/aloe_lic"}]
if {$spef_file eq "" && [file normalize $odb_file] eq [file normalize $final_file] && [file isdirectory $signoff_dir/parasitics]} {
    set spef_file $signoff_dir/parasitics/$corner.spef
    if {![file exists $spef_file]} {
        error "sign-off's $corner parasitics $spef_file are missing"
    }
    if {[file mtime $spef_file] < [file mtime $odb_file]} {
        error "sign-off's $corner parasitics $spef_file are older than $odb_file"
    }
}
set work [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]
set cache_file $work/parasitics/[string map {/ _} [file rootname [file normalize $odb_file]]].spef
if {$spef_file eq "" && [file exists $cache_file] && [file mtime $cache_file] >= [file mtime $odb_file]} {
    set spef_file $cache_file
}

# Annotate the parasitics
if {$spef_file ne ""} {
    puts "$check_name: reading $spef_file"
    set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
    set parasitics "extracted ([file tail $spef_file])"
} elseif {$routed} {
    puts "$check_name: extracting parasitics into $cache_file"
    file mkdir [file dirname $cache_file]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
    write_spef $cache_file
    file delete [$block getName].totCap
    read_spef $cache_file
    set parasitics "extracted ([file tail $cache_file])"
} elseif {[info exists allow_estimate] && $allow_estimate} {
    puts "$check_name: the database is not routed, so parasitics are estimated from placement"
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    error "$odb_file is not routed and no SPEF matches it"
}

# Tell whether a clock tree is built
# Before the tree the core_clk port drives the sinks directly, and the constraints then keep the clock ideal as the flow does.
set tree_built 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 0
    }
}
puts "$check_name: [expr {$tree_built ? {clock tree built, clocks propagated} : {no clock tree, clocks ideal}}]"

# Read the functional constraints
set ::clock_tree_built $tree_built
source constraints/aloe_lic_func.sdc
