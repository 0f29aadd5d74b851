# Memory BIST mode

set eng_period 833
set fab_period 1250
source constraints/clocks.sdc

# Test controls off
# The BIST select stays free, so both the BIST and the functional paths into the macros are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Interfaces with a budget in this mode
set interfaces {pixel token ahb ring}
source constraints/interfaces.sdc
