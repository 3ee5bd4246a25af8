# =============================================================================
# alder_lane_flow.sdc : lane constraints of the flow
# =============================================================================
# The func mode's clock and port budgets with scan_enable left free, so that
# the flow times and repairs the shift paths (hold above all) together with
# func. The sign-off modes func and shift hold scan_enable by case analysis,
# and time the scan ports as their own SDCs give.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 12.2 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source [file join [file dirname [info script]] alder_lane_common.sdc]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
# Every lane port has its register beside the pin. Inputs arrive from the
# top's band by 6.1 ns, and outputs leave by 3.5 ns so that the crossbar
# ports can reach the far banks.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set scan_enable [get_ports scan_enable]
set inputs  [lsearch -all -inline -not -exact $inputs $scan_enable]

set_input_delay  {*}$outside -max 6.1 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.7 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan_enable is static in both modes, and reaches the clock gates' test
# enables, whose clocks arrive about 3 ns before the mean. From 6.1 ns the
# gating check at the root gate failed, so the flow gives it 2.0 ns.
set_input_delay  {*}$outside -max 2.0 $scan_enable
set_input_delay  {*}$outside -min 0.0 $scan_enable
