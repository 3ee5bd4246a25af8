# =============================================================================
# eco_function.tcl : functional ECO on a level's final database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------
# The database keeps the netlist's escapes (address_q\[0\]), the delta has
# the plain names
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc require_inst {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc require_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The timer's pin of an instance, whose name may hold escaped brackets
proc sta_pin {name pin} {
  set pattern [string map {\\[ ? \\] ? [ ? ] ?} $name]/$pin
  set found [get_pins -quiet $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] timer pins match $pattern"
  }
  return $found
}

proc is_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd|dlymetal6s|clkdlybuf4s)[0-9a-z]*_[0-9]+$} \
    [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
  }
  error "eco: net [$net getName] has neither a driving cell nor a port"
}

# A net and every net below it through buffers: the same signal, repaired
# into a tree by the flow
proc buffered_nets {net} {
  set result [list $net]
  for {set k 0} {$k < [llength $result]} {incr k} {
    foreach iterm [[lindex $result $k] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result [$output getNet]
        }
      }
    }
  }
  return $result
}

proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [net_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc loads_of {net diode} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode} {
      lappend loads $iterm
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Start database
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set diode sky130_fd_sc_hd__diode_2
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(ECO_DELTA)
puts "eco: [llength $eco_cells] cells in the delta, [llength $eco_new_registers] new and\
  [llength $eco_changed_registers] changed registers"

# Fillers make room, and every remaining start cell is locked
remove_fillers
set start_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}
set wire_count [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set wire_count [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------
# Registers take the scan twin of their master, as the scan stage gives
# every flop of the level
set new_insts [dict create]
set new_nets [dict create]
set touched [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name pins
  if {[lsearch -exact $eco_new_registers $name] >= 0} {
    set master_name [string map {sky130_fd_sc_hd__df sky130_fd_sc_hd__sdf sky130_fd_sc_hd__edf sky130_fd_sc_hd__sedf} $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "eco: the database already holds an instance $name"
  }
  # escaped like the netlist's names in the database
  dict set new_insts $name [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach {pin reference} [concat {*}$pins] {
    if {[lindex $reference 0] eq "net"} {
      set net_name [lindex $reference 1]
      if {![dict exists $new_nets $net_name]} {
        if {[$block findNet $net_name] ne "NULL"} {
          error "eco: the database already holds a net $net_name"
        }
        dict set new_nets $net_name [odb::dbNet_create $block $net_name]
      }
    }
  }
}

# Leaf nets by their signal's root, before any location is known
proc root_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      return [dict get $::new_nets [lindex $reference 1]]
    }
    register - macro {
      set inst [require_inst [lindex $reference 1]]
      set net [[require_iterm $inst [lindex $reference 2]] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} [lindex $reference 1]]]
      }
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: reference $reference has no net in the database"
  }
  return $net
}

# -----------------------------------------------------------------------------
# First locations
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the leaf nets' drivers that it reads,
# and cells that read only new cells at the mean of their neighbours, in a
# few rounds
set location [dict create]
set pin_refs [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name pins
  dict set pin_refs $name [concat {*}$pins]
}
for {set round 0} {$round < 8} {incr round} {
  set net_points [dict create]
  dict for {name point} $location {
    foreach {pin reference} [dict get $pin_refs $name] {
      if {[lindex $reference 0] eq "net"} {
        dict lappend net_points [lindex $reference 1] $point
      }
    }
  }
  set next [dict create]
  dict for {name refs} $pin_refs {
    set points {}
    foreach {pin reference} $refs {
      switch [lindex $reference 0] {
        net {
          if {[dict exists $net_points [lindex $reference 1]]} {
            lappend points {*}[dict get $net_points [lindex $reference 1]]
          }
        }
        clock {}
        default {
          lappend points [net_location [root_net $reference]]
        }
      }
    }
    if {[llength $points]} {
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set next $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
  # Changed registers pull their cones too
  foreach target $eco_targets {
    lassign $target register pin reference
    if {[lindex $reference 0] eq "net"} {
      lassign [[require_inst $register] getLocation] x y
      foreach entry $eco_cells {
        lassign $entry name master_name pins
        foreach {cell_pin cell_reference} [concat {*}$pins] {
          if {$cell_reference eq $reference && [dict exists $next $name]} {
            lassign [dict get $next $name] cx cy
            dict set next $name [list [expr {($cx + $x) / 2.0}] [expr {($cy + $y) / 2.0}]]
          }
        }
      }
    }
  }
  set location $next
}
if {[dict size $location] != [dict size $new_insts]} {
  error "eco: [expr {[dict size $new_insts] - [dict size $location]}] new cells have no first location"
}
# conb_1 beside some cells breaks npc.2 in the kit's deck
set ties [lmap inst [dict values $new_insts] {
  expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? [$inst getName] : [continue]}
}]
if {[llength $ties]} {
  set_placement_padding -instances $ties -left 1 -right 1
}
dict for {name inst} $new_insts {
  lassign [dict get $location $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Start cells take no part in the repair below, and the repair cannot
# buffer a net that loads one of them (RSZ-3006). So every start net that
# the new logic reads feeds it through a buffer of its own, on the net of
# its buffer tree nearest to the new loads and at that net's driver, and
# every start pin that the new logic drives takes a buffer beside it.
set isolation_master [$db findMaster sky130_fd_sc_hd__buf_2]
set isolation_count 0

proc new_buffer {x y} {
  set block [ord::get_db_block]
  set name eco_buffer_$::isolation_count
  set buffer [odb::dbInst_create $block $::isolation_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ::isolation_count
  dict set ::touched [$output getName] $output
  return $buffer
}

# loads: iterms of new cells that read the signal on root
proc isolate {root loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $loads]
  set net [nearest_net [buffered_nets $root] [expr {$sx / $count}] [expr {$sy / $count}]]
  set buffer [new_buffer {*}[net_location $net]]
  [$buffer findITerm A] connect $net
  dict set ::touched [$net getName] $net
  set output [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm connect $output
  }
  return $buffer
}

proc feed_start_pin {iterm source} {
  set buffer [new_buffer {*}[[$iterm getInst] getLocation]]
  [$buffer findITerm A] connect $source
  dict set ::touched [$source getName] $source
  $iterm connect [[$buffer findITerm X] getNet]
  return $buffer
}

set clock_pins [dict create]
set leaf_loads [dict create]
dict for {name inst} $new_insts {
  foreach {pin reference} [dict get $pin_refs $name] {
    set iterm [require_iterm $inst $pin]
    switch [lindex $reference 0] {
      clock {
        dict set clock_pins $name [list $iterm [lindex $reference 1]]
      }
      net {
        set net [root_net $reference]
        $iterm connect $net
        dict set touched [$net getName] $net
      }
      default {
        dict lappend leaf_loads $reference $iterm
      }
    }
  }
}
dict for {reference loads} $leaf_loads {
  isolate [root_net $reference] $loads
}
puts "eco: $isolation_count buffers on [dict size $leaf_loads] start signals that the new logic reads"

# New registers join the clock leaf of the nearest start register on the
# same clock
dict for {name item} $clock_pins {
  lassign $item iterm mates
  lassign [[dict get $new_insts $name] getLocation] x y
  set best ""
  foreach mate $mates {
    set inst [require_inst $mate]
    lassign [$inst getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[require_iterm $best [[$iterm getMTerm] getName]] getNet]
  $iterm connect $net
  dict set touched [$net getName] $net
  puts [format "eco: %s clocked by %s, the leaf of %s %.1f um away" $name [$net getName] \
    [$best getName] [um $best_distance]]
}

# Changed registers read their new cones; the old inputs are kept for the
# sweep
set old_inputs {}
foreach target $eco_targets {
  lassign $target register pin reference
  set inst [require_inst $register]
  set iterm [require_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_inputs $old
    dict set touched [$old getName] $old
  }
  $iterm disconnect
  feed_start_pin $iterm [root_net $reference]
}

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# Gates whose outputs no longer reach anything go, with their diodes, back
# from the changed registers' old inputs only
set removed {}
set pending $old_inputs
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [loads_of $net $diode]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $master] || [string match sky130_fd_sc_hd__dl* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net
          && [llength [loads_of [$output getNet] $diode]]} {
        set driver ""
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq $diode} {
      lappend removed [$load getName]
      odb::dbInst_destroy $load
    }
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend pending $input
      dict set touched [$input getName] $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept: [lsort $removed]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The new registers go into one of the level's chains, between two
# neighbours on their clock that the chain file lists back to back, in
# nearest-neighbour order from the first of them
set chain_lines {}
set handle [open $::env(ECO_CHAINS_IN)]
while {[gets $handle line] >= 0} {
  lappend chain_lines $line
}
close $handle
set new_registers [lmap name $eco_new_registers {dict get $new_insts $name}]
set mates [lindex [dict get $clock_pins [lindex $eco_new_registers 0]] 1]
set cx 0.0
set cy 0.0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set cx [expr {$cx + $x / double([llength $new_registers])}]
  set cy [expr {$cy + $y / double([llength $new_registers])}]
}
set best ""
for {set k 0} {$k + 1 < [llength $chain_lines]} {incr k} {
  lassign [lindex $chain_lines $k] kind name
  lassign [lindex $chain_lines [expr {$k + 1}]] next_kind next_name
  if {$kind ne "flop" || $next_kind ne "flop"} {
    continue
  }
  set plain [string map {\\ ""} $name]
  set next_plain [string map {\\ ""} $next_name]
  if {[lsearch -exact $mates $plain] < 0 || [lsearch -exact $mates $next_plain] < 0} {
    continue
  }
  lassign [[require_inst $plain] getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $k
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no chain has two neighbours on the new registers' clock"
}
set before [require_inst [string map {\\ ""} [lindex $chain_lines $best 1]]]
set after [require_inst [string map {\\ ""} [lindex $chain_lines [expr {$best + 1}] 1]]]
set order {}
set left $new_registers
lassign [$before getLocation] x y
while {[llength $left]} {
  set pick ""
  foreach inst $left {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$pick eq "" || $distance < $pick_distance} {
      set pick $inst
      set pick_distance $distance
    }
  }
  lappend order $pick
  set left [lsearch -all -inline -not -exact $left $pick]
  lassign [$pick getLocation] x y
}
set enable [[require_iterm $before SCE] getNet]
set after_scd [require_iterm $after SCD]
set chain_in [$after_scd getNet]
$after_scd disconnect
dict set touched [$chain_in getName] $chain_in
isolate $enable [lmap inst $order {require_iterm $inst SCE}]
isolate $chain_in [list [require_iterm [lindex $order 0] SCD]]
set net ""
foreach inst $order {
  if {$net ne ""} {
    [require_iterm $inst SCD] connect $net
  }
  set net [[require_iterm $inst Q] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] has no output net"
  }
  dict set touched [$net getName] $net
}
feed_start_pin $after_scd $net
set chain_lines [linsert $chain_lines [expr {$best + 1}] \
  {*}[lmap inst $order {string cat "flop " [$inst getName]}]]
set handle [open [stage_file scan_chains.txt] w]
foreach line $chain_lines {
  if {[string match "# Scan chains*" $line]} {
    set line "# Scan chains in shift order, written by flow/eco_function.tcl: one element a line,"
  }
  puts $handle $line
}
close $handle
puts "eco: [llength $order] registers in the chain between [$before getName] and [$after getName]"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The resynthesized cells come unsized, and their leaves can lie far apart:
# in the first trial the count's cone read setup -4.965 ns at ss, with
# nor2_1 and a21boi_0 cells driving up to 0.079 pF. Design and timing repair
# run on the placement estimate, with every start cell and every net that
# reaches one kept out of it, so that only the new logic is sized and
# buffered.
proc timing_line {tag} {
  puts [format "eco: %s: setup ss %.3f ns, hold ff %.3f ns, %d slew and %d capacitance misses" $tag \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set ends {}
  foreach name [concat $::eco_new_registers $::eco_changed_registers] {
    lappend ends [sta_pin [[require_inst $name] getName] D]
  }
  puts "eco: $tag, worst paths into the new and changed registers:"
  report_checks -to $ends -path_delay max -scenes slow -group_path_count 3 -format end
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set start_pin [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[dict exists $start_location [[$iterm getInst] getName]]} {
      set start_pin 1
      break
    }
  }
  if {$start_pin} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set kept_insts {}
dict for {name start} $start_location {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
timing_line "placed, before repair"
# Routed, the first repaired trial read 0.93 ns less setup than this
# estimate on the count's cone (-0.235 ns at ss), and four of its nets
# broke the slew limit by up to 0.21 ns, so the margins are wide.
# Start paths at ss keep down to 0.69 ns here and cannot be repaired, so the
# new and changed registers take 1.0 ns more than the SDC's 0.37 ns of setup
# uncertainty instead of a wider margin for all.
repair_design -max_wire_length 300 -slew_margin 50 -cap_margin 50
set clock_pins_new {}
foreach name [concat $eco_new_registers $eco_changed_registers] {
  lappend clock_pins_new [sta_pin [[require_inst $name] getName] CLK]
}
set_clock_uncertainty -setup 1.37 $clock_pins_new
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
unset_clock_uncertainty -setup $clock_pins_new
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement
timing_line "after repair"
puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

# No start cell may have moved
set moved 0
dict for {name start} $start_location {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $start} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
if {$moved} {
  error "eco: $moved start cells moved in the placement"
}

# Every net of a new cell is routed
foreach inst [$block getInsts] {
  if {[dict exists $start_location [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_db [stage_file eco_placed.odb]
  puts "eco: stopped after placement (ECO_STOP)"
  exit
}
global_connect

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 4}]
set left [check_antennas]
for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
  set count_before [llength [$block getInsts]]
  repair_antennas $diode -iterations 1 -ratio_margin 15
  set added [expr {[llength [$block getInsts]] - $count_before}]
  if {$added == 0} {
    break
  }
  global_connect
  detailed_route -output_drc [stage_file eco_drc.rpt] -verbose 1
  set left [check_antennas]
  puts "eco: antenna round $round, $added diodes added, $left nets over the ratio"
}
check_antennas -report_file [stage_file eco_antennas.rpt]

# Start cells take their own status back once nothing more is placed
filler_placement $::env(FILL_CELLS)
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect

# Nets outside the touched list whose wiring changed
set changed_wires 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $wire_count $name]} {
    continue
  }
  set wire [$net getWire]
  if {[expr {$wire eq "NULL" ? 0 : [$wire count]}] != [dict get $wire_count $name]} {
    incr changed_wires
  }
}
set report [open [stage_file eco_summary.txt] w]
puts $report "cells in the delta: [dict size $new_insts]"
puts $report "cells swept: [llength $removed]"
puts $report "nets with changed pins, rerouted: [dict size $touched]"
puts $report "other nets whose wiring changed: $changed_wires"
puts $report "scan: [llength $order] registers between [$before getName] and [$after getName]"
close $report
puts "eco: [dict size $touched] nets rerouted, $changed_wires other nets changed by the router"
write_stage eco
check_placement

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
extract_corners eco
file copy -force [stage_file eco_slow.spef] [stage_file eco.spef]
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 3 > [stage_file eco_timing.rpt]
foreach scene $::env(CORNERS) {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {fanout capacitance slew} \
    -digits 3 >> [stage_file eco_timing.rpt]
}
set handle [open [stage_file eco_timing.rpt] a]
foreach line [list \
    [format "setup slow: WNS %.3f ns" [sta::worst_slack -max -scene slow]] \
    [format "hold fast: WNS %.3f ns" [sta::worst_slack -min -scene fast]] \
    [format "hold slow: WNS %.3f ns" [sta::worst_slack -min -scene slow]] \
    [format "electrical: %d slew and %d capacitance misses" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]] {
  puts $handle $line
  puts "eco_timing: $line"
}
close $handle
