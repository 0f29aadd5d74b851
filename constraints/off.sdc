# Engine-off mode

set eng_period 833
set fab_period 1250
source constraints/clocks.sdc

# Test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Isolation on and engine held
# The ASAP7 flops give only QN, so 0 there is a stored 1. With test_mode at 0 the clamps then close and the reset into
# the engine stays asserted.
set_case_analysis 0 [get_pins {u_aon/u_power_control.isolation$*/QN}]
set_case_analysis 0 [get_pins {u_aon/u_power_control.engine_held$*/QN}]

# Engine reset asserted
# Constants don't pass through the reset synchronizer's flops, so its output stage is held here too (QN 1 is reset).
set_case_analysis 1 [get_pins {u_core/u_reset_sync.stage2$*/QN}]

# Interfaces with a budget in this mode
set interfaces {ahb ring}
source constraints/interfaces.sdc
