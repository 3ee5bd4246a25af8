# =============================================================================
# alder_lane_func.sdc : lane constraints, mode func
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 12.2 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Scan is idle in func, and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] alder_lane_common.sdc]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
# Every lane port has its register beside the pin. Inputs arrive from the
# top's band by 6.1 ns, and outputs leave by 3.5 ns so that the crossbar
# ports can reach the far banks.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 6.1 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.7 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
