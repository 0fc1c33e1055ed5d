# dpd_adapt_1474 scan shift mode

# Read the shift constraints of 1.0
# Shift runs both clocks at 100 MHz in every release, with the same ports, budgets and groups.
source [file join [file dirname [info script]] dpd_adapt_shift.sdc]
