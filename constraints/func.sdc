# Functional mode

set eng_period 833
set fab_period 1250
source constraints/clocks.sdc

# Test controls off
# The layout flow sets test_ports_free so that the scan enable stays free and shift paths get hold repair.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Interfaces with a budget in this mode
set interfaces {pixel token ahb ring}
source constraints/interfaces.sdc
