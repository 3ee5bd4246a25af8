# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc timing_figures {report} {
  report_checks -path_delay max -scenes slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 > $report
  foreach scene $::env(CORNERS) {
    report_checks -path_delay min -scenes $scene -group_path_count 3 \
      -fields {fanout capacitance slew} -digits 3 >> $report
  }
  set lines [list [format "setup slow: WNS %.3f ns, TNS %.3f ns" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]]
  foreach scene $::env(CORNERS) {
    lappend lines [format "hold %s: WNS %.3f ns, TNS %.3f ns" $scene \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
}

# Master and location of every instance, to find what an edit touched
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Antenna diodes in the block
proc diode_count {diode} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach scene $::env(CORNERS) {
  read_spef -corner $scene [stage_file route.spef]
}
timing_figures [stage_file eco_before.rpt]

# A database with setup and hold met passes through unchanged. Any repair
# here is followed by a detailed route of the whole level, which took over
# 95 minutes for the lane, so slew and capacitance misses alone do not start
# one; they are reported.
set worst_setup [sta::worst_slack -max -scene slow]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) {sta::worst_slack -min -scene $scene}]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
  $worst_setup $worst_hold $slew_misses $cap_misses]
if {$worst_setup >= 0.0 && $worst_hold >= 0.0} {
  puts "eco: nothing to repair"
  write_stage eco
  file copy -force [stage_file route.spef] [stage_file eco.spef]
  file copy -force [stage_file eco_before.rpt] [stage_file eco_timing.rpt]
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Cells already placed are locked, so that only new and resized ones move
# when the changes are legalized. Fill comes out first, since locked fill
# stays.
remove_fillers
set before [placement_state]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The weakest buffers stay out of the repair: in the first run of this stage
# at the top, repair_design put clkbuf_1 repeaters on long lane-to-bank
# nets, which the antenna diodes and the routed wires then loaded to slews
# of 3 ns, and setup fell from +0.335 to -2.121 ns.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1]

global_route -start_incremental
# Slew and capacitance first: the antenna diodes that routing added load
# long nets, and the first sign-off runs read 304 slew misses in the lane
# and 493 at the top, none of which the global-route repair had left. The
# margins leave room for the diodes that this round's antenna repair adds.
repair_design -slew_margin 30 -cap_margin 20
# Sign-off's extraction read the lane's setup 0.17 ns worse than the
# flow's own (-0.506 against -0.339 ns in the first sign-off run), so setup
# is repaired to a margin above that.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
# The top's hold misses at sign-off (-0.087 ns at ff) were 0.04 ns worse
# than its own routed figure, so hold is repaired to 0.1 ns.
repair_timing -hold -hold_margin 0.1 -verbose
# A resized cell must move too: locked, it overlapped its neighbours and
# failed the placement check at the end of the first ECO run
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Around locked cells, five upsized flops in the dense row store found no
# site (DPL-0036), so a failed legalization is tried again with every cell
# free to move; the moved cells' nets are rerouted below.
if {[catch {detailed_placement} message]} {
  puts "eco: legalization with locked cells failed ($message), trying with all cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are rerouted
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
# Sign-off read two lane nets over the ratio (423.84 of 400 on met3) that
# the flow's own check passed, so the repair works to a margin. It runs
# whatever check_antennas says, since that check has no margin.
set diode sky130_fd_sc_hd__diode_2
set before_diodes [diode_count $diode]
repair_antennas $diode -iterations 3 -ratio_margin 15
global_connect
set diodes [expr {[diode_count $diode] - $before_diodes}]
puts "eco: $diodes antenna diodes added"
if {$diodes > 0} {
  detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
}
check_antennas -report_file [stage_file eco_antennas.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_stage eco

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file eco.spef]
foreach scene $::env(CORNERS) {
  read_spef -corner $scene [stage_file eco.spef]
}
timing_figures [stage_file eco_timing.rpt]

# A round that leaves setup or hold worse than it found them stops the flow
set after_setup [sta::worst_slack -max -scene slow]
set after_hold [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) {sta::worst_slack -min -scene $scene}]]
if {$after_setup < min($worst_setup, 0.0) - 0.05 || $after_hold < min($worst_hold, 0.0) - 0.05} {
  error [format "eco: setup %.3f ns and hold %.3f ns after repair, against %.3f and %.3f ns before" \
    $after_setup $after_hold $worst_setup $worst_hold]
}
