# Aloe-LIC ECO fill

read_db $::env(ECO_RESULTS)/6_eco_routed.odb

# Fill the rows that the ECO left open and connect the new cells
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
source $::env(FLOW_SCRIPTS)/connect.tcl
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
