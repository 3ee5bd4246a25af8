# =============================================================================
# alder_cce_func.sdc : top constraints, mode func
# =============================================================================

# Scan is idle in func, and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_enable]

# Clock, budgets, derates and boundary, as in the flow
source [file join [file dirname [info script]] alder_cce_flow.sdc]

# -----------------------------------------------------------------------------
# Scan port
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 10.0 [get_ports scan_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_* -filter "direction == input"]
set_output_delay {*}$outside -max 10.0 [get_ports scan_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0  [get_ports scan_* -filter "direction == output"]
