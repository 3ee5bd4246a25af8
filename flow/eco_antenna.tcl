# =============================================================================
# eco_antenna.tcl : antenna repair, stronger drivers and reroute of nets with
# a slew or capacitance miss on the routed database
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

# The next size of a cell's family with at least twice its drive, or
# nothing: sky130_fd_sc_hd__buf_2 gives buf_4, clkbuf_8 gives clkbuf_16.
proc stronger_master {name} {
  if {![regexp {^(.+)_([0-9]+)$} $name -> family size]} {
    return ""
  }
  foreach bigger {2 3 4 6 8 12 16} {
    if {$bigger < 2 * $size} {
      continue
    }
    set candidate ${family}_$bigger
    set kept 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} {
        set kept 0
      }
    }
    if {$kept && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# A driving cell with no stronger size (a hold delay cell, dlygate4sd3_1,
# comes only in size 1) gets a buffer after it: the buffer takes the net
# and its loads, and the cell drives the buffer over a new short net. In
# the build of run record 27 the hold buffer hold15471 drove u_lane1's
# cmd_clear over 270 um with 13 diodes (0.075 pF) and read 1.128 ns of slew
# at ss against 1.0, before and after the reroute below; the path had 8.4 ns
# of setup slack at ss and 0.55 ns of hold slack at ff, so a buffer's delay
# costs neither. The buffer stands on the driver's place until the
# legalisation. Its new net's name goes to ::eco_short_nets, which take
# guides around their pins in place of the global route's.
set ::eco_drive_buffer sky130_fd_sc_hd__buf_4
set ::eco_short_nets {}
proc drive_buffer {driver net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_drive_buffer]
  if {$master eq "NULL"} {
    error "eco: no master $::eco_drive_buffer"
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    error "eco: [$driver getName] drives no pin of [$net getName]"
  }
  set name eco_drive_[$driver getName]
  set short [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  if {$short eq "NULL" || $buffer eq "NULL"} {
    error "eco: $name or its net exists already"
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$driver getOrient]
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  lappend ::eco_short_nets $short
  puts "eco: [$net getName]: [$driver getName] ([[$driver getMaster] getName]) has no stronger size, $name ($::eco_drive_buffer) drives the net after it"
  return $buffer
}

# Guides around a short new net's pins, from li1 to met3, a global-route
# cell's width past them, and no wires.
proc short_net_guides {net} {
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu 3.45]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lappend xs $x
    lappend ys $y
  }
  set box [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set layers {li1 met1 met2 met3}
  for {set k 0} {$k < [llength $layers]} {incr k} {
    set layer [$tech findLayer [lindex $layers $k]]
    set up [$tech findLayer [lindex $layers [expr {min($k + 1, [llength $layers] - 1)}]]]
    odb::dbGuide_create $net $layer $up $box 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] takes guides around its [llength $xs] pins"
}

# Gives each net's driving cell a stronger size, or a buffer after it
# (drive_buffer) where its family has none, legalizes the placement and
# returns the nets of every cell that it moved, resized or added. A net
# driven by a block's pin keeps its driver, and the stage says so.
proc stronger_drivers {nets} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set resized {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "eco: [$net getName] has no driving cell, its driver is kept"
      continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock]} {
      puts "eco: [$net getName]: its driver [$driver getName] ($master) is a block and is kept"
      continue
    }
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      lappend resized [drive_buffer $driver $net]
      continue
    }
    if {![$driver swapMaster [[ord::get_db] findMaster $stronger]]} {
      error "eco: [$driver getName] refused $stronger"
    }
    puts "eco: [$net getName]: [$driver getName] from $master to $stronger"
    lappend resized $driver
  }
  if {![llength $resized]} {
    return {}
  }
  detailed_placement
  set changed $resized
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      if {[lsearch -exact $changed $inst] < 0} {
        lappend changed $inst
      }
    }
  }
  set result {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lsearch -exact $result $net] < 0} {
        lappend result $net
      }
    }
  }
  puts "eco: [llength $resized] drivers resized or buffered, [expr {[llength $changed] - [llength $resized]}] more cells moved, [llength $result] nets touched"
  return $result
}

# Puts the net's guides of the global route back, joins each pin outside
# them with a met1 guide, and removes the net's wires.
proc guides_from_global_route {net groute_block} {
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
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

# -----------------------------------------------------------------------------
# Diodes at a hardened block's edges
# -----------------------------------------------------------------------------
# The clock stage put a diode beside each lane input and each gate that a
# lane output drives (flow/edge_diodes.tcl, EDGE_DIODE_BLOCK). Gates that
# later repair put on those nets get theirs here: each net that gains or
# moves a diode, each net that a diode left, and each net of a cell that
# the legalisation moved, takes its guides of the global route back, loses
# its wires and is routed again before the antenna rounds.
# A net that a moved diode left with one pin or none (in the build of
# record 27, each lane's early clock net, whose loads the clock stage's
# branch repeaters had taken, kept only its driver and the lane clock pin's
# diode) loses its wires and guides and is not routed: given guides, the
# router stopped on its driver (DRT-0222).
# An edge diode beside a lane pin lies in the pin's global-route cell,
# whose guides are on the pin's layer (met3) only, so no guide reaches the
# diode's li1 pin and the router left 124 such diodes unjoined in the build
# of record 27 (sign-off: opens). Each edge diode's pin gets guides from li1
# to met4 over a global-route cell's width around it.
proc edge_diode_guides {net} {
  set tech [ord::get_db_tech]
  set half [ord::microns_to_dbu 3.45]
  set layers {li1 met1 met2 met3 met4}
  foreach iterm [$net getITerms] {
    if {![string match edge_diode_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set box [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]]
    for {set k 0} {$k < [llength $layers]} {incr k} {
      set layer [$tech findLayer [lindex $layers $k]]
      set up [$tech findLayer [lindex $layers [expr {min($k + 1, [llength $layers] - 1)}]]]
      odb::dbGuide_create $net $layer $up $box 0
    }
  }
}

proc edge_diode_reroute {net groute_block} {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    guides_from_global_route $net $groute_block
    edge_diode_guides $net
    return
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] has $pins pins left, its wires are removed"
}

set edge_diode_nets {}
if {[info exists ::env(EDGE_DIODE_BLOCK)]} {
  source [file join [file dirname [info script]] edge_diodes.tcl]
  set groute_db [odb::dbDatabase_create]
  odb::read_db $groute_db [stage_file groute.odb]
  set diode_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match edge_diode_* [$inst getName]]} {
      dict set diode_nets [$inst getName] [[$inst findITerm DIODE] getNet]
    }
  }
  set groute_block [[$groute_db getChip] getBlock]
  set edge_diode_nets [edge_diodes_routed $::env(EDGE_DIODE_BLOCK) $diode \
    [list edge_diode_reroute] $groute_block]
  # edge_diodes_routed routes again the nets of the cells that moved; a
  # diode that moved to another net in its own place (205 in the build of
  # record 27, 124 of them beside a lane pin) leaves that net unjoined
  # unless the net is routed again too
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match edge_diode_* $name]} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {[dict exists $diode_nets $name] && [dict get $diode_nets $name] eq $net} {
      continue
    }
    if {[lsearch -exact $edge_diode_nets $net] < 0} {
      edge_diode_reroute $net $groute_block
      lappend edge_diode_nets $net
      incr joined
    }
  }
  puts "eco: $joined more nets routed again for a diode that moved to them"
}

if {[llength $edge_diode_nets]} {
  detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
}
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

  # Stronger drivers. Not every miss is a detour: in the build of commit
  # 9598839 u_crossbar/net10171 runs 507 um from a buf_2 to one flop and
  # four diodes, close to its global route (180 um of it on met2), at
  # 0.129 pF, and read 1.02 ns of slew at ss before and after the reroute
  # below. Each net's driving cell takes the next size of its family with at
  # least twice its drive (buf_2 to buf_4), the cells are legalized, and the
  # nets of every cell that moved are routed again with the missed nets.
  set moved_nets [stronger_drivers $found]
  foreach net $moved_nets {
    if {[lsearch -exact $found $net] < 0} {
      lappend found $net
    }
  }

  # The global route's guides of each net come back from the global-route
  # stage's database (groute.odb, which the stage's input route.odb
  # follows), a met1 guide joins every pin that they miss (the route
  # stage's diodes, a moved cell) to the nearest of them, and the net loses
  # its wires. Rerouted by an incremental global route instead, the nets
  # took the same detours in a trial (worst slew slack -1.518 against
  # -1.531 ns).
  set groute_db [odb::dbDatabase_create]
  odb::read_db $groute_db [stage_file groute.odb]
  set groute_block [[$groute_db getChip] getBlock]
  foreach net $found {
    if {[lsearch -exact $::eco_short_nets $net] >= 0} {
      short_net_guides $net
    } else {
      guides_from_global_route $net $groute_block
    }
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
if {[info exists ::env(EDGE_DIODE_BLOCK)]} {
  edge_diode_check $::env(EDGE_DIODE_BLOCK) $diode $::env(EDGE_DIODE_DISTANCE)
}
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
