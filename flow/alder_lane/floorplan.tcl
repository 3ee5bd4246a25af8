# =============================================================================
# floorplan.tcl : alder_lane die, rows, pins, scan flops and taps
# =============================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_netlist [stage_file synth.v]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# The flops take their scan twins before the core is sized, so that the
# utilization counts the larger cells.
replace_scan_flops

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------
set row_height 2.72
set site_width 0.46
set height     $::env(DIE_HEIGHT)
set margin_x   [round_up $::env(CORE_MARGIN) $site_width]
set margin_y   [round_up $::env(CORE_MARGIN) $row_height]

set rows        [expr {int(($height - 2 * $margin_y) / $row_height + 1e-6)}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width  [round_up [expr {[cell_area] / $utilization / $core_height}] [expr {2 * $site_width}]]

# The outline fixed at RTL freeze holds where it is given, as long as the
# netlist fits it at the planned utilization
if {[info exists ::env(CORE_WIDTH)]} {
  if {$core_width > $::env(CORE_WIDTH) + 1e-6} {
    error [format "floorplan: %.2f um of core width needed at %s%%, %.2f um fixed"       $core_width $::env(CORE_UTILIZATION) $::env(CORE_WIDTH)]
  }
  set core_width $::env(CORE_WIDTH)
  puts [format "floorplan: cells fill %.1f%% of the fixed core"     [expr {100.0 * [cell_area] / ($core_width * $core_height)}]]
}
set width       [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $width $height $core_width $core_height $rows]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is on the west edge. The ring enters at the north end and
# leaves at the south end, so that lane k feeds the stage towards lane k+1.
set ring_in  [port_names ring_in_valid ring_in_data* ring_in_kind* ring_in_row* \
                ring_in_first ring_in_last ring_in_credit]
set control  [port_names rst_n clock_enable lane_id* cmd_* sts_*]
set port_a   [port_names xa_*]
set port_b   [port_names xb_*]
set scan     [port_names scan_enable scan_in* scan_out*]
set ring_out [port_names ring_out_valid ring_out_data* ring_out_kind* ring_out_row* \
                ring_out_first ring_out_last ring_out_credit]

set middle [expr {$height / 2}]
set layer  $::env(PIN_LAYER)
place_edge_pins clk west $layer [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [concat $ring_in $control $port_a] west $layer [expr {$height - $margin_y}] [expr {$middle + 2}]
place_edge_pins [concat $port_b $scan $ring_out] west $layer [expr {$middle - 2}] $margin_y
check_pins_placed

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

write_stage floorplan
