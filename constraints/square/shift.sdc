# Scan shift mode, square part

# Shift has no ring budget, so the shared constraints stand as they are.
source constraints/shift.sdc
