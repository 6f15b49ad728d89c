# Closure report fault

set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "closure_report fault: reading $input_file"
read_db $input_file
set block [ord::get_db_block]

# Rename the refined-vector stall copies, as a synthesis that lost their names would
set renamed 0
foreach inst [$block getInsts] {
    if {[string match {u_stall_ctrl.mv_copy*} [$inst getName]]} {
        $inst rename "stall_source_[incr renamed]"
    }
}
puts "closure_report fault: $renamed stall copies renamed"
if {$renamed == 0} {
    error "no u_stall_ctrl.mv_copy register in $input_file"
}

file mkdir [file dirname $output_file]
write_db $output_file
puts "closure_report fault: wrote $output_file"
