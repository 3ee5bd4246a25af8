# =============================================================================
# place.tcl : global placement, design repair, legalization, placed timing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage pdn
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The flow's SDC leaves scan_enable free, so every input gets its buffer
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# conb_1 beside some cells breaks npc.2 in the kit's deck
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
write_stage global

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Stitched by the flops' global placement, before repair, so that the chains'
# nets are repaired with the rest
source [file join [file dirname [info script]] scan.tcl]
lassign [scan::ends_by_name $::env(SCAN_HEAD) $::env(SCAN_TAIL) $::env(SCAN_CHAINS)] heads tails
scan::stitch $heads $tails [stage_file scan_chains.txt]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement

# Buffers from the repair join the supply nets by the rules of the grid stage
global_connect
estimate_parasitics -placement
write_stage place

# -----------------------------------------------------------------------------
# Placed timing, slow corner
# -----------------------------------------------------------------------------
# The SDC gives ideal clocks, the uncertainty and the derates.
set report [stage_file place_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 3 \
  -fields {fanout capacitance slew} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
tee -file $report -append -quiet {report_design_area}
puts "placed timing: [stage_file place_timing.rpt]"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# Qt draws it without a display, and the grid is left out so that the cells
# show
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [stage_file place.png]
