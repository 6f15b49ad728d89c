# Aloe-LIC sign-off configuration

include = ["signoff/aloe_lic.limits.toml", "signoff/aloe_lic_common.toml"]
design = "design.json"
patience = 4

# Flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/aloe_lic/$variant/1_synth.v"
odb = "build/flow/results/asap7/aloe_lic/$variant/6_final.odb"
gds = "build/flow/results/asap7/aloe_lic/$variant/6_final.gds"

# Faults in the project's own checks
# Each build writes over the input that the check reads by default, which is safe only in the copy that the
# faults check makes.

# Output FIFO read pointer without reset
[[fault]]
name = "four_state_reset"
patch = "scripts/faults/four_state_reset.patch"
command = "make FLOW_VARIANT=$variant check-four-state"
says = "cycles have an unknown control output"

# Stalled pass digested with one beat changed
[[fault]]
name = "stall_digest"
patch = "scripts/faults/stall_digest.patch"
fails = "bench:run/test=stalls"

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
