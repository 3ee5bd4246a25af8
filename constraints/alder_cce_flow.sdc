# =============================================================================
# alder_cce_flow.sdc : top constraints of the flow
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

# The lanes' timing views read hold at the lanes' inputs up to 0.17 ns better
# than flat timing of both levels (run record 21: lane 1's ring inputs read
# +0.079 ns at ff and +0.126 ns at tt on the views, -0.018 and -0.043 ns
# flat). The flow keeps that much more hold margin at the lanes' clock pins,
# where the views' hold checks are; sign-off's modes keep 0.05 ns.
set_clock_uncertainty -hold 0.22 [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]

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
# Timed here at the func clock, so each scan port has 2.0 ns outside: the
# chains' own registers sit at the pins, and the lanes' chain outputs leave
# through a gate after the lanes' insertion delay. The sign-off modes give
# 10.0 ns (func, where the ports are held idle, and shift at 50 ns).
set_input_delay  {*}$outside -max 2.0 [get_ports scan_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_* -filter "direction == input"]
set_output_delay {*}$outside -max 2.0 [get_ports scan_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports scan_* -filter "direction == output"]
