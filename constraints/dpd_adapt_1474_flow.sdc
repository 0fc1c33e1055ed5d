# dpd_adapt_1474 layout constraints

# Read the functional constraints
source [file join [file dirname [info script]] dpd_adapt_1474_func.sdc]

# Leave scan_en free
# The layout is timed with scan_en at either value, so that the shift paths along the
# chains get their hold repair with the rest. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
