# Outline fault

set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "utilization fault: reading $input_file"
read_db $input_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the die on its side, as a DIE_AREA with width and height exchanged would
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
set die [$block getDieArea]
puts [format "utilization fault: die now %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

file mkdir [file dirname $output_file]
write_db $output_file
puts "utilization fault: wrote $output_file"
