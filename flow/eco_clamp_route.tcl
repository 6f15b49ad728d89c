# Aloe-LIC ECO route of the cropped block

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_CROPPED_DEF)

# Route the changed nets globally, then in detail
# The held nets are special, so both routers take them as fixed wiring and route the changed nets alone.
source $::env(FLOW_SCRIPTS)/route_pre.tcl
set_thread_count $::env(ECO_THREADS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
write_db $::env(ECO_CROPPED_ROUTED)
