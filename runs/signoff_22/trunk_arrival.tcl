# =============================================================================
# trunk_arrival.tcl : late clock arrival along the top's lane trunk, from
# u_lane0/clk and u_lane3/clk back to the clk port, flat. A probe of run
# record 22, section 6, not a check.
#   FLAT_MODE=func FLAT_CORNER=slow LANE_OUT=.. TOP_OUT=.. FLAT_REPORT=/dev/null \
#     sta -no_splash -no_init -exit trunk_arrival.tcl
# =============================================================================
fconfigure stdout -buffering line
source [file join [file dirname [info script]] .. .. flow flat_load.tcl]
foreach lane {0 3} {
  set pin [get_pins u_lane$lane/clk]
  puts "u_lane$lane/clk arrival [get_property $pin arrival_max_rise]"
  for {set i 0} {$i < 8} {incr i} {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drv eq ""} { puts "  port net [get_full_name $net]"; break }
    set inst [get_cells -of_objects $drv]
    puts [format "  %-34s %-26s out %.3f" [get_full_name $drv] [get_property $inst ref_name] [get_property $drv arrival_max_rise]]
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    puts [format "  %-34s in  %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
