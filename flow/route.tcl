# =============================================================================
# route.tcl : global route with antenna repair, or detailed route
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Worst paths and summary, setup at slow and hold at every corner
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
  lappend lines [format "electrical: %d slew and %d capacitance misses, worst slew slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
  tee -file $report -append -quiet {report_design_area}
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

# Antenna repair after detailed routing, in rounds: diodes to a 15% margin,
# a detailed route of what they touch, and the check again. A round runs
# whatever the check says first, since the router's detours break the ratio
# where the global route did not. Nets still over after the last round are
# reported by the caller's check.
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

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

# Nets inside a clock tree, from one clock buffer to others, whose slowest
# load reads a slew over limit ns. The chains that the clock stage builds on
# purpose (the blocks' early clocks and the port's delay chain) are left out,
# and so is the net of the root buffer beside the clock port (clock_root):
# a chain there starts from the port's own net, and in a trial of run record
# 21 (root net at 0.603 ns) its first repeater stood 435 um from the port,
# whose net then slowed the lanes' trunk by 0.2 ns and the register tree by
# 0.3 ns at global route.
proc slow_clock_branches {limit} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[string match early_clock_* $name] || [string match delaybuf_* $name] || $name eq "clock_root"} {
      continue
    }
    set worst 0.0
    set branch 1
    foreach iterm $loads {
      if {![is_clock_buffer [$iterm getInst]]} {
        set branch 0
        break
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$branch && $worst > $limit} {
      lappend result $net $worst
    }
  }
  return $result
}

# Repeaters on a clock net: the loads farther than spacing um from the
# driver are grouped by their direction from it, and each group gets a chain
# of buffers evenly between the driver and the group's centre, so that no
# stretch of the path is longer than spacing um. The chain starts from the
# driver's input, so that for its group it takes the driver's place: chained
# after the driver, the two repeaters of the slowest branch left its
# registers 0.603 ns after the mean at sign-off, against 0.5 (run record 17,
# section 3). A driver left without loads is removed. Returns the buffer
# count.
proc repeat_clock_net {net spacing cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set spacing [dbu $spacing]
  set driver ""
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $dx) + abs($y - $dy) <= $spacing} {
      continue
    }
    if {abs($x - $dx) > abs($y - $dy)} {
      set side [expr {$x > $dx ? "east" : "west"}]
    } else {
      set side [expr {$y > $dy ? "north" : "south"}]
    }
    dict lappend groups $side [list $iterm $x $y]
  }
  set count 0
  dict for {side items} $groups {
    set cx 0.0
    set cy 0.0
    foreach item $items {
      set cx [expr {$cx + [lindex $item 1]}]
      set cy [expr {$cy + [lindex $item 2]}]
    }
    set cx [expr {$cx / [llength $items]}]
    set cy [expr {$cy / [llength $items]}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set stages [expr {int(ceil($length / double($spacing))) - 1}]
    set in [[[$driver getInst] findITerm A] getNet]
    for {set k 1} {$k <= $stages} {incr k} {
      set stem [$net getName]_${side}_repeater_$k
      set buffer [odb::dbInst_create $block $master $stem]
      set out [odb::dbNet_create $block ${stem}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $in
      [$buffer findITerm X] connect $out
      $buffer setLocation [expr {int($dx + ($cx - $dx) * $k / ($stages + 1))}] \
        [expr {int($dy + ($cy - $dy) * $k / ($stages + 1))}]
      $buffer setPlacementStatus PLACED
      set in $out
      incr count
    }
    if {$stages > 0} {
      foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $in
      }
    }
    puts [format "clock branch %s: %d loads to the %s, %.0f um, %d repeaters" \
      [$net getName] [llength $items] $side [um [expr {int($length)}]] $stages]
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set inst [$driver getInst]
    puts "clock branch [$net getName]: [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $count
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The tree exists, so the SDC counts the port delays from the mean arrival
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
switch $step {
  global   { read_stage cts }
  detailed { read_stage groute }
  default  { error "ROUTE_STEP is $step, not global or detailed" }
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set diode sky130_fd_sc_hd__diode_2

if {$step eq "global"} {

  # ---------------------------------------------------------------------------
  # Global route
  # ---------------------------------------------------------------------------
  # Layer adjustments, set here after placement since the placer would
  # inflate cells by them. A level takes the values below, which are the
  # lane's, unless its configuration gives GRT_LAYER_ADJUSTMENTS. In the lane
  # met1 and met2 keep more
  # spare capacity than the stock 0.2, which shortens detailed routing. The
  # lane is wide and low, and with 0.6 on met1 and 0.2 on met3 it overflowed
  # on those horizontal layers over the diagonal cell and the rotator, while
  # met4 was less than half used, so the horizontal layers are reduced less.
  set adjustments {met1 0.45 met2 0.45 met3 0.10 met4 0.15}
  if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    set adjustments $::env(GRT_LAYER_ADJUSTMENTS)
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # conb_1 beside some cells breaks npc.2 in the kit's deck
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

  # Global routing stopped with GRT-0183 (heap underflow) on a net of the
  # lane's delay chains during repair, so those nets lose the tree's
  # non-default rule.
  foreach net [[ord::get_db_block] getNets] {
    if {[string match delaynet_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  pin_access
  set usage [stage_file groute_usage.rpt]
  tee -file $usage [list global_route -verbose -congestion_report_file [stage_file groute_congestion.rpt]]
  estimate_parasitics -global_routing
  timing_figures [stage_file groute_before_repair.rpt]

  # ---------------------------------------------------------------------------
  # Repeaters on slow clock branches
  # ---------------------------------------------------------------------------
  # The global router leaves some clock nets on met1 and met2 against the
  # clock layers, where a channel between macros has no room on met4. In
  # run record 16 a branch of the top's register tree ran 1,067 um on met2
  # between the bank columns, and its nine leaf buffers read 1.575 ns of
  # slew at ss at sign-off against 1.0, 0.92 ns here and 0.80 ns in the
  # clock stage's placement estimate; its registers arrived 0.72 ns after
  # the mean. Branches over 0.6 ns here get repeaters at most 500 um apart,
  # and the repair below takes the changed arrivals.
  set slow_branches [slow_clock_branches 0.6]
  if {[llength $slow_branches]} {
    global_route -start_incremental
    set repeaters 0
    foreach {net slew} $slow_branches {
      puts [format "clock branch %s: slew %.3f ns" [$net getName] $slew]
      incr repeaters [repeat_clock_net $net 500.0 sky130_fd_sc_hd__clkbuf_16]
    }
    detailed_placement
    global_route -end_incremental
    global_connect
    # the placement estimate first clears the nets left pending (EST-0104)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    puts "clock branches: [expr {[llength $slow_branches] / 2}] over 0.6 ns, $repeaters repeaters"
    foreach {net slew} [slow_clock_branches 0.6] {
      puts [format "clock branch %s: still %.3f ns" [$net getName] $slew]
    }
  } else {
    puts "clock branches: none over 0.6 ns"
  }

  # ---------------------------------------------------------------------------
  # Repair on routed wires
  # ---------------------------------------------------------------------------
  # Routed wires are longer than the placement estimate, and the weakest
  # gates on them reach slews over 1 ns, so slew and capacitance are repaired
  # before setup and hold. In run record 12 the lane's sign-off read 350
  # slew misses at ss after detailed routing, most of them 1.5 to 2.0 ns
  # against 1.5, where this repair had left none in the global-route
  # estimate; the margins cover that gap. (Margins of 30% on slew, 20% on
  # capacitance, setup 0.2 ns and hold 0.1 ns together stopped the lane's
  # reroute after antenna repair on congestion, GRT-0232, in three earlier
  # runs.)
  # A level's settings may raise the slew margin (GROUTE_SLEW_MARGIN) and
  # add options (GROUTE_REPAIR_OPTIONS).
  set slew_margin [expr {[info exists ::env(GROUTE_SLEW_MARGIN)] ? $::env(GROUTE_SLEW_MARGIN) : 20}]
  repair_design -slew_margin $slew_margin -cap_margin 10 {*}[env_list GROUTE_REPAIR_OPTIONS]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Setup read 0.19 ns worse after detailed routing than here, and sign-off
  # another 0.19 ns worse (run record 12: +0.027, -0.163, -0.351 ns); the
  # ECO stage repairs the rest on the routed database.
  # A level's settings may raise the hold margin (GROUTE_HOLD_MARGIN).
  set setup_margin 0.15
  set hold_margin  [expr {[info exists ::env(GROUTE_HOLD_MARGIN)] ? $::env(GROUTE_HOLD_MARGIN) : 0.05}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  tee -file $usage -append [list global_route -end_incremental -verbose]
  estimate_parasitics -global_routing
  timing_figures [stage_file groute_before_antennas.rpt]

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------
  # A margin on the ratio, so that detailed routing's own detours pass too.
  # A level's settings may add options (GROUTE_ANTENNA_OPTIONS).
  repair_antennas $diode -iterations 5 -ratio_margin 30 {*}[env_list GROUTE_ANTENNA_OPTIONS]
  check_placement
  global_connect

  # ---------------------------------------------------------------------------
  # Repair after the antenna repair
  # ---------------------------------------------------------------------------
  # The diodes and reroutes of the antenna repair slow the nets they touch.
  # In run record 15 the lane's two slew misses at sign-off read 1.65 ns
  # against 1.5 here already, on a mux4_2 whose 550 um net carried 11
  # diodes, so design repair runs again, and the antenna repair once more
  # for the nets that it splits. The placement estimate first clears the
  # nets that the antenna repair left pending, which repair_design would
  # stop on (EST-0104). This repair takes no wire length: with the lane's
  # 400 um it buffered 142 nets again and left setup at -0.550 ns, from
  # +0.019 ns before the antenna repair.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  tee -file $usage -append [list global_route -end_incremental -verbose]
  estimate_parasitics -global_routing
  timing_figures [stage_file groute_after_antennas.rpt]
  repair_antennas $diode -iterations 2 -ratio_margin 30 {*}[env_list GROUTE_ANTENNA_OPTIONS]
  check_placement
  global_connect
  check_antennas -report_file [stage_file groute_antennas.rpt]

  estimate_parasitics -global_routing
  write_stage groute
  timing_figures [stage_file groute_timing.rpt]

  # ---------------------------------------------------------------------------
  # Picture
  # ---------------------------------------------------------------------------
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] [stage_file groute.png]

} else {

  # ---------------------------------------------------------------------------
  # Detailed route
  # ---------------------------------------------------------------------------
  if {![grt::have_routes]} {
    error "[stage_file groute.odb] holds no global routes"
  }
  detailed_route -output_drc [stage_file route_drc.rpt] -drc_report_iter_step 5 -verbose 1

  # Diodes for what the detours broke, and a route of the nets they touch,
  # in rounds until the check passes. In run record 12 a single round ran
  # here: the detailed route after it left two nets over the ratio
  # (970.83 and 501.03 of 400 on met3 and met2), which this check reported
  # and the stage did not act on; sign-off read the same two nets.
  antenna_rounds route $diode [antenna_round_count] [stage_file route_drc.rpt]
  check_antennas -report_file [stage_file route_antennas.rpt]

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_stage route

  # ---------------------------------------------------------------------------
  # Extracted timing
  # ---------------------------------------------------------------------------
  # After the database is written, since extraction drops the router's
  # patches
  extract_corners route
  file copy -force [stage_file route_slow.spef] [stage_file route.spef]
  timing_figures [stage_file route_timing.rpt]
}
