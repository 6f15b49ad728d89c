# Clock tree fault

set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "clock_tree fault: reading $input_file"
read_db $input_file
set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port and where its pin stands
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Put eight delay cells between the port and the tree
# The chain sits ahead of the root, so that a database without a tree sees it too and its sinks count as buffered.
set master [$db findMaster HB4xp67_ASAP7_75t_L]
$port disconnect
set net [odb::dbNet_create $block fault_clock_port]
$net setSigType CLOCK
$port connect $net
for {set stage 1} {$stage <= 8} {incr stage} {
    set cell [odb::dbInst_create $block $master fault_clock_delay$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$stage < 8} {
        set net [odb::dbNet_create $block fault_clock_stage$stage]
        $net setSigType CLOCK
    } else {
        set net $clock_net
    }
    [$cell findITerm Y] connect $net
}
puts "clock_tree fault: eight HB4xp67 cells now drive [$clock_net getName] from the core_clk port"

file mkdir [file dirname $output_file]
write_db $output_file
puts "clock_tree fault: wrote $output_file"
