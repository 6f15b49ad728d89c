# Aloe-LIC release 1.1 sign-off configuration: the offset clamp ECO on the release 1.0 database
#
# The patched RTL, testbench, cases and model lie under build/eco/src, and build/eco/design.json describes
# them (make eco-design). The ECO's database is the flow variant base_eco (make eco-stage).

include = ["signoff/aloe_lic.limits.toml", "signoff/aloe_lic_common.toml"]
name = "aloe_lic_eco"
design = "build/eco/design.json"
patience = 4

# Flow variant whose results are judged, and the release variant that it starts from
[vars]
variant = "base_eco"
release = "base"

# The synthesis of the patched RTL, against which equiv proves the ECO's netlist
[files]
synth = "build/flow/results/asap7/aloe_lic/eco_rtl/1_synth.v"
odb = "build/flow/results/asap7/aloe_lic/$variant/6_final.odb"
gds = "build/flow/results/asap7/aloe_lic/$variant/6_final.gds"

# Unchanged since the release database
[frozen]
start = "build/flow/results/asap7/aloe_lic/$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change, as derived in the ECO's run record
# Cells: 87 clamp cells (per component a sign buffer, six XNOR2, two AND3, an AND2, a NOR2, nine AO21 and the
# inverters for readers of the true polarity) and 118 hold buffers for the 20 ps margin at the input ports.
# Nets: the 205 new cells' nets, the offset registers' output nets and their readers' old nets, the port
# paths that the hold buffers split, and the held nets that the ECO route gave back to the router beside its
# last violations: 468 in all.
[[goal]]
figure = "cells_added"
max = 205

[[goal]]
figure = "nets_rerouted"
max = 468

# Output FIFO read pointer without reset
[[fault]]
name = "four_state_reset"
patch = "scripts/faults/four_state_reset.patch"
build = "make eco-design"
command = "make FLOW_VARIANT=$variant ECO=1 check-four-state"
says = "cycles have an unknown control output"

# Stalled pass digested with one beat changed
[[fault]]
name = "stall_digest"
patch = "scripts/faults/stall_digest.patch"
build = "make eco-design"
fails = "bench:run/test=stalls,case_root=cases"

# One scan chain cut at a scan input
[[fault]]
name = "scan_chain_cut"
build = "FAULT_INPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb FAULT_OUTPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.v openroad -exit -no_init -no_splash -threads 3 scripts/faults/scan_cut.tcl"
command = "make FLOW_VARIANT=$variant check-scan-shift"
says = "reaches nothing"
needs = ["build/flow/results/asap7/aloe_lic/$variant/6_final.odb", "build/flow/results/asap7/aloe_lic/$variant/6_final.v"]

# SLVT raised to 40% of the cells
[[fault]]
name = "slvt_over_limit"
build = "FAULT_INPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb FAULT_OUTPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb openroad -exit -no_init -no_splash -threads 3 scripts/faults/vt_mix_slvt.tcl"
command = "make FLOW_VARIANT=$variant check-vt-mix"
says = "above 32%"
needs = ["build/flow/results/asap7/aloe_lic/$variant/6_final.odb"]

# Die turned on its side
[[fault]]
name = "wide_outline"
build = "FAULT_INPUT=build/flow/results/asap7/aloe_lic/$variant/2_floorplan.odb FAULT_OUTPUT=build/flow/results/asap7/aloe_lic/$variant/2_floorplan.odb openroad -exit -no_init -no_splash -threads 3 scripts/faults/outline_rotate.tcl"
command = "make FLOW_VARIANT=$variant check-utilization"
says = "not taller than wide"
needs = ["build/flow/results/asap7/aloe_lic/$variant/1_synth.odb", "build/flow/results/asap7/aloe_lic/$variant/2_floorplan.odb", "build/flow/results/asap7/aloe_lic/$variant/3_place.odb"]

# Eight delay cells ahead of the clock root
[[fault]]
name = "clock_root_delay"
build = "FAULT_INPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb FAULT_OUTPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb openroad -exit -no_init -no_splash -threads 3 scripts/faults/clock_delay.tcl"
command = "make FLOW_VARIANT=$variant check-clock-tree"
says = "insertion"
needs = ["build/flow/results/asap7/aloe_lic/$variant/6_final.odb"]

# Refined-vector stall copies renamed out of the watched groups
[[fault]]
name = "closure_group_missing"
build = "FAULT_INPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb FAULT_OUTPUT=build/flow/results/asap7/aloe_lic/$variant/6_final.odb openroad -exit -no_init -no_splash -threads 3 scripts/faults/closure_rename.tcl"
command = "make FLOW_VARIANT=$variant check-closure-nets"
says = "no net for"
needs = ["build/flow/results/asap7/aloe_lic/$variant/6_final.odb"]
