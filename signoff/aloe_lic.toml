# Aloe-LIC sign-off configuration

include = "signoff/aloe_lic.limits.toml"
design = "design.json"
patience = 4

# Flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/aloe_lic/$variant/1_synth.v"
odb = "build/flow/results/asap7/aloe_lic/$variant/6_final.odb"
gds = "build/flow/results/asap7/aloe_lic/$variant/6_final.gds"

# Functional mode at 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/aloe_lic_func.sdc"]

# Scan shift at 200 MHz
[[mode]]
name = "shift"
sdc = ["constraints/aloe_lic_shift.sdc"]

# Window banks, with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# Template slots, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after global placement; scan_out is tied low in the RTL"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage synchroniser in reset_ctrl, whose output feeds the registered reset copies"

# Scan ports in functional mode, at the shift mode's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Block rate with neighbor packets held to the latest start that meets the deadline
[[goal]]
figure = "bench_deadline_cycles_per_block"
max = 256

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
