# =============================================================================
# eco.tcl : design and timing repair on the routed database
# =============================================================================
# One incremental round: fill out, repair, legalization of what the repair
# changed and of its neighbours only, the wires of the touched nets removed,
# an incremental global route and a detailed route, antenna repair in
# rounds, fill back. The rest of the routed database is kept.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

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
  lappend lines [format "slew misses %d, capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
}

# Master, location and connections of every instance, to find what an edit
# touched: a pin swap changes connections alone.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

proc diode_count {diode} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
      incr count
    }
  }
  return $count
}

# Antenna repair in rounds, as in the route stage (flow/route.tcl)
# Rounds after detailed routing: four, or a level's ANTENNA_ROUNDS
proc antenna_round_count {} {
  if {[info exists ::env(ANTENNA_ROUNDS)]} {
    return $::env(ANTENNA_ROUNDS)
  }
  return 4
}

proc antenna_rounds {tag diode rounds drc_report} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [diode_count $diode]
    repair_antennas $diode -iterations 1 -ratio_margin 15
    set added [expr {[diode_count $diode] - $before}]
    if {$added > 0} {
      global_connect
      detailed_route -output_drc $drc_report -verbose 1
    }
    set violations [check_antennas]
    puts "$tag: antenna round $round, $added diodes added, $violations nets over the ratio"
    if {$violations == 0 || $added == 0} {
      return $violations
    }
  }
  return $violations
}

# Legalizes the instances that the repair added or changed, with the cells
# near them free to make room and every other cell locked. The window grows
# when legalization fails. In run record 12 a legalization with only the
# changed cells free found no site for five upsized flops in the row store
# (DPL-0036), and the fallback freed every cell, after which the detailed
# route of 1,218 moved nets had not converged in 3.5 hours.
proc legalize_changed {changed windows} {
  set block [ord::get_db_block]
  set movable {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend movable $inst
    }
  }
  foreach window $windows {
    set bin [dbu $window]
    set marked [dict create]
    foreach inst $changed {
      lassign [$inst getLocation] x y
      set bx [expr {$x / $bin}]
      set by [expr {$y / $bin}]
      for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
          dict set marked [expr {$bx + $dx}],[expr {$by + $dy}] 1
        }
      }
    }
    set free 0
    foreach inst $movable {
      lassign [$inst getLocation] x y
      if {[dict exists $marked [expr {$x / $bin}],[expr {$y / $bin}]]} {
        incr free
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    puts [format "eco: legalizing with %d of %d cells free, window %.0f um" $free [llength $movable] $window]
    set failed [catch {detailed_placement} message]
    foreach inst $movable {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      return $window
    }
    puts "eco: legalization failed at a window of $window um: $message"
  }
  error "eco: legalization failed at every window ($windows um)"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Hold is read at every corner that sign-off reads, the typical one too: at
# the top, sign-off read hold -0.0104 ns at tt where the flow, which read
# only ss and ff, had left +0.033 ns at ff (run record 12).
if {[lsearch -exact $::env(CORNERS) typical] < 0 && [info exists ::env(TYPICAL_LIB_FILES)]} {
  set ::env(CORNERS) [concat $::env(CORNERS) typical]
}
set ::clock_tree_built 1
read_stage route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The routed database is extracted again with the kit's rule sets, which
# sign-off uses too
extract_corners route_kit
timing_figures [stage_file eco_before.rpt]
set worst_setup [sta::worst_slack -max -scene slow]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) {sta::worst_slack -min -scene $scene}]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every round repairs slew, capacitance, setup and hold: in run record 12 the
# top passed through this stage with setup and hold met in the flow's
# extraction, and sign-off then read 307 slew misses, 17 capacitance misses
# and a hold miss there.
remove_fillers
set before [placement_state]

# The weakest buffers stay out of the repair: in the first run of this stage
# at the top, repair_design put clkbuf_1 repeaters on long lane-to-bank
# nets, which the antenna diodes and the routed wires then loaded to slews
# of 3 ns, and setup fell from +0.335 to -2.121 ns.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1]

global_route -start_incremental
# Nets that the repair changes take the placement estimate, the others keep
# the extracted parasitics. Without an estimate the repair read changed nets
# by wire load models (EST-0027), and sign-off read 10 slew misses on one
# 450 um net after this stage in run record 13.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [stage_file route_kit_$corner.spef]
}
# The margins leave room for the diodes that this round's antenna repair
# adds and for the gap to sign-off's extraction.
repair_design -slew_margin 30 -cap_margin 20
# Sign-off's extraction read the lane's setup 0.19 ns worse than the flow's
# platform rule set (-0.351 against -0.163 ns in run record 12). This stage
# reads the kit's rule sets, as sign-off does, and keeps a smaller margin.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
# Sign-off read the top's hold 0.04 ns worse than the flow (-0.0104 ns at tt
# against +0.033 ns at ff in run record 12), so hold is repaired to 0.1 ns.
repair_timing -hold -hold_margin 0.1 -verbose

# What the repair added or changed
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] instances added or resized"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[llength $changed]} {
  legalize_changed $changed {10 25 60}
}

# Wires of every net whose pins changed or moved are rerouted
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location pins
    set now_pins [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $pins eq $now_pins} {
      continue
    }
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
# The router can refuse wires that it kept from the routed database: on the
# lane it stops with DRT-1010 (a non-orthogonal wire) on about 20 nets of the
# routed database (21 in run record 20), and on a few more that its own
# first pass wrote. Those nets lose their wires and the detailed route runs
# again, up to six times. After that every signal wire is removed and the
# global routes are kept, which in run record 15 left setup at -0.248 ns.
#
# ECO_REROUTE=full removes every signal wire before the first detailed route
# and keeps the global routes: in run record 25 the lane's retries refused
# 21, 4, 2, 1, 1 and 6 nets, the sixth call's count rose from 0 to 93,651
# violations (shorts and spacing on met1 across the lane) between 20% and
# 30% of its first iteration, the full reroute in the same session began at
# that count and stayed near it from its 5th to its 64th iteration. State
# that the failed calls left in the router is the likely cause; it was not
# examined further.
proc remove_signal_wires {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: $removed wires removed"
}
set route_log [stage_file eco_route.log]
set attempts 0
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "full"} {
  puts "eco: routing every signal net again (ECO_REROUTE=full)"
  remove_signal_wires
  tee -file $route_log [list detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1]
} else {
while {[catch {tee -file $route_log [list detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1]} message]} {
  incr attempts
  set refused {}
  set handle [open $route_log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1010\].* on net (\S+)} $line -> name]} {
      dict set refused $name 1
    }
  }
  close $handle
  set cleared 0
  foreach name [dict keys $refused] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: detailed route $attempts stopped ($message), $cleared of [dict size $refused] refused nets lose their wires"
  if {$cleared == 0 || $attempts >= 6} {
    puts "eco: routing every signal net again"
    remove_signal_wires
    detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
    break
  }
}
}
set diode sky130_fd_sc_hd__diode_2
antenna_rounds eco $diode [antenna_round_count] [stage_file eco_drc.rpt]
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

# A round that leaves setup or hold worse than it found them stops the flow
set after_setup [sta::worst_slack -max -scene slow]
set after_hold [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) {sta::worst_slack -min -scene $scene}]]
if {$after_setup < min($worst_setup, 0.0) - 0.05 || $after_hold < min($worst_hold, 0.0) - 0.05} {
  error [format "eco: setup %.3f ns and hold %.3f ns after repair, against %.3f and %.3f ns before" \
    $after_setup $after_hold $worst_setup $worst_hold]
}
