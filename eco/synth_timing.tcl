# Offset register timing at synthesis

set label $::env(TIMING_LABEL)
set odb $::env(TIMING_ODB)
set sdc $::env(TIMING_SDC)
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "synth_timing: FAIL: $file not found"
        exit 1
    }
}

# Read the slow corner of both flavours and the macros
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
            OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $libraries/asap7sc7p5t_$name
    }
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_128x64.lib

# Time the netlist with ideal clocks and no wires
read_db $odb
read_sdc $sdc
set registers [get_cells -quiet {u_fit.u_solve.offset[*]$_DFFE_PP_}]
if {[llength $registers] != 48} {
    puts "synth_timing: FAIL: $label has [llength $registers] offset registers, not 48"
    exit 1
}
set endpoints [get_pins -of_objects $registers -filter "direction == input"]
set path [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
puts [format "synth_timing: %s worst setup slack to the 48 offset registers %.1f ps, from %s" $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
report_worst_slack -max -digits 1
