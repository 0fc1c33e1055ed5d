# Setup repair after placement

# Repair setup at both corners on placement wires
# The stage loads no dont-use list of its own, so it is set here first.
# Hold waits for the clock tree, so only setup is asked for here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Mend slew and load limits that the repair left
repair_design

# Legalize what the repairs moved
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
