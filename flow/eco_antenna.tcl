# =============================================================================
# eco_antenna.tcl : antenna repair and reroute of detoured nets on the routed
# database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

proc diode_count {diode} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
      incr count
    }
  }
  return $count
}

proc timing_figures {report} {
  report_checks -path_delay max -scenes slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 > $report
  set lines [list [format "setup slow: WNS %.3f ns, TNS %.3f ns" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]]
  foreach scene $::env(CORNERS) {
    lappend lines [format "hold %s: WNS %.3f ns, TNS %.3f ns" $scene \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  lappend lines [format "electrical: %d slew and %d capacitance misses, worst slew slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
}

# Signal nets with a slew or capacitance miss at ss, by name. Every pin that
# the report lists must be found, and the report must list as many pins as
# the tool counts.
proc electrical_nets {report} {
  report_check_types -scenes slow -violators -max_slew -max_capacitance \
    -format end -no_line_splits > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set nets [dict create]
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: no single pin $name in $report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "eco: pin $name in $report has no net"
    }
    dict set nets [get_full_name $net] 1
    incr pins
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$pins < $counted} {
    error "eco: $report lists $pins pins over their limits, the tool counts $counted"
  }
  return [dict keys $nets]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set diode sky130_fd_sc_hd__diode_2

# -----------------------------------------------------------------------------
# Antenna rounds
# -----------------------------------------------------------------------------
# The route stage's last round can leave a net over the ratio. Each round
# here puts diodes on what the check reports and routes what they touch;
# the rest of the routed database is kept. The fillers make room first.
# Rounds: four, or a level's ANTENNA_ROUNDS. In run record 20 a bank clock
# leaf kept its met5 side-area ratio at 27,014 while four rounds of 11
# diodes raised the required ratio from 15,870 to 23,521.
remove_fillers
set left [check_antennas]
puts "eco: $left nets over the ratio in the routed database"
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 4}]
for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
  set before [diode_count $diode]
  repair_antennas $diode -iterations 1 -ratio_margin 15
  set added [expr {[diode_count $diode] - $before}]
  if {$added == 0} {
    break
  }
  global_connect
  detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
  set left [check_antennas]
  puts "eco: antenna round $round, $added diodes added, $left nets over the ratio"
}

# -----------------------------------------------------------------------------
# Detoured nets
# -----------------------------------------------------------------------------
# In run record 21 the routed top had 35 slew misses and one capacitance
# miss at ss, on four nets that the route stage's antenna rounds had given
# diodes. At global route they had read at most 0.43 ns of slew, and their
# routed wires ran far around: u_crossbar/net12581 spans 500 um from its
# driver to its loads and was routed on met1 and met2 by way of the channel
# between the bank columns, 0.417 pF and 4.6 kohm, so that its load read
# 2.53 ns. A stronger driver cannot help such a wire. Each net with a miss
# in the route stage's own extraction at ss (route.spef) loses its wires and
# is routed again, and the antenna rounds run once more. Its diodes stay:
# destroyed here, before or inside the incremental route, they crashed a
# later antenna repair (a segmentation fault in RepairAntennas::setDiodeLoc)
# in two trials. The check reads the route stage's extraction and does not
# extract here: after an extraction in the session the detailed router
# refused 52 kept wires as non-orthogonal (DRT-1010) in a trial, as it does
# in the lane's ECO stage.
read_spef -corner slow [stage_file route.spef]
set nets [electrical_nets [stage_file eco_electrical.rpt]]
puts "eco: [llength $nets] nets with a slew or capacitance miss at ss: $nets"
if {[llength $nets]} {
  set block [ord::get_db_block]
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name not found in the database"
    }
    lappend found $net
  }
  # The global route's guides of each net come back from the global-route
  # stage's database (groute.odb, which the stage's input route.odb follows), a met1 guide joins every pin that they miss (the
  # route stage's diodes) to the nearest of them, and the net loses its
  # wires. Rerouted by an incremental global route instead, the nets took
  # the same detours in a trial (worst slew slack -1.518 against -1.531 ns).
  set groute_db [odb::dbDatabase_create]
  odb::read_db $groute_db [stage_file groute.odb]
  set groute_block [[$groute_db getChip] getBlock]
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
  foreach net $found {
    set source [$groute_block findNet [$net getName]]
    if {$source eq "NULL" || ![llength [$source getGuides]]} {
      error "eco: net [$net getName] has no guides in groute.odb"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set boxes {}
    foreach guide [$source getGuides] {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via_layer $layer
      if {[$guide getViaLayer] ne "NULL"} {
        set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
      }
      set box [$guide getBox]
      odb::dbGuide_create $net $layer $via_layer $box [$guide isCongested]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set joined 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set best ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best eq "" || $dx + $dy < $best_distance} {
          set best $box
          set best_distance [expr {$dx + $dy}]
        }
      }
      if {$best_distance == 0} {
        continue
      }
      lassign $best x0 y0 x1 y1
      set box [odb::new_Rect [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      odb::dbGuide_create $net $met1 $met1 $box 0
      incr joined
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] takes [llength $boxes] guides of the global route, $joined pins joined"
  }
  puts "eco: [llength $found] nets rerouted"
  detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
  set left [check_antennas]
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set before [diode_count $diode]
    repair_antennas $diode -iterations 1 -ratio_margin 15
    set added [expr {[diode_count $diode] - $before}]
    if {$added == 0} {
      break
    }
    global_connect
    detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
    set left [check_antennas]
    puts "eco: antenna round $round after the reroute, $added diodes added, $left nets over the ratio"
  }
}

check_antennas -report_file [stage_file eco_antennas.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_stage eco

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
extract_corners eco
file copy -force [stage_file eco_slow.spef] [stage_file eco.spef]
timing_figures [stage_file eco_timing.rpt]
