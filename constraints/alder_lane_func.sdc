# =============================================================================
# alder_lane_func.sdc : lane constraints, mode func
# =============================================================================

# Scan is idle in func, and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_enable]

# Clock, budgets, derates and boundary, as in the flow
source [file join [file dirname [info script]] alder_lane_flow.sdc]
