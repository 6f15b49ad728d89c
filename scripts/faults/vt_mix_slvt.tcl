# Vt mix fault

set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "vt_mix fault: reading $input_file"
read_db $input_file
set db [ord::get_db]
set block [ord::get_db_block]

# Count the standard cells by flavour
set lvt_cells {}
set slvt 0
set total 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} continue
    incr total
    if {$flavour eq "SL"} {
        incr slvt
    } elseif {$flavour eq "L"} {
        lappend lvt_cells $inst
    }
}
puts [format "vt_mix fault: %d cells, %.2f%% SLVT" $total [expr {100.0 * $slvt / $total}]]

# Swap evenly spread LVT cells to SLVT until 40% of the cells are SLVT
set wanted [expr {int(ceil(0.40 * $total)) - $slvt}]
set step [expr {max(1, [llength $lvt_cells] / max(1, $wanted))}]
set swapped 0
for {set index 0} {$index < [llength $lvt_cells] && $swapped < $wanted} {incr index $step} {
    set inst [lindex $lvt_cells $index]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts [format "vt_mix fault: %d LVT cells swapped, %.2f%% SLVT" $swapped [expr {100.0 * ($slvt + $swapped) / $total}]]

file mkdir [file dirname $output_file]
write_db $output_file
puts "vt_mix fault: wrote $output_file"
