# Aloe-LIC sign-off settings shared by release 1.0 and the release 1.1 ECO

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

# Reset input during a scan test
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_sync.meta"]
modes = ["shift"]
reason = "scan_en is free in the shift mode, so on capture cycles rst_n reaches the same first synchroniser stage through its scan flop's data input, asynchronous as in the functional mode"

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
