# Aloe-LIC placement timing repair

# Repair setup before legalization, against the pre-tree margin in the constraints
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
