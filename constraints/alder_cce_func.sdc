# =============================================================================
# alder_cce_func.sdc : top constraints, mode func
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 12.2 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Scan is idle in func, and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] alder_cce_common.sdc]

# -----------------------------------------------------------------------------
# West port
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.9 [get_ports in_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$outside -max 4.9 [get_ports in_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports in_* -filter "direction == output"]

# -----------------------------------------------------------------------------
# East port
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 6.1 [get_ports out_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports out_* -filter "direction == input"]
set_output_delay {*}$outside -max 6.1 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports out_* -filter "direction == output"]

# -----------------------------------------------------------------------------
# North port and reset
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 6.7 [get_ports {reg_* rst_n} -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports {reg_* rst_n} -filter "direction == input"]
set_output_delay {*}$outside -max 6.7 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports reg_* -filter "direction == output"]

# -----------------------------------------------------------------------------
# Scan port
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 10.0 [get_ports scan_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_* -filter "direction == input"]
set_output_delay {*}$outside -max 10.0 [get_ports scan_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0  [get_ports scan_* -filter "direction == output"]
