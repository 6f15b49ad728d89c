# Scan chain fault

set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "scan_shift fault: reading $input_file"
read_db $input_file
set block [ord::get_db_block]

# Cut one chain at the scan input of the first scan flop by name
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
if {![llength $flops]} {
    error "no scan flop in $input_file"
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set scan_in [$flop findITerm SI]
if {[$scan_in getNet] eq "NULL"} {
    error "[$flop getName] has no scan input net"
}
puts "scan_shift fault: disconnecting [$flop getName]/SI from [[$scan_in getNet] getName]"
$scan_in disconnect

file mkdir [file dirname $output_file]
write_verilog $output_file
puts "scan_shift fault: wrote $output_file"
