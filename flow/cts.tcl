# =============================================================================
# cts.tcl : clock tree, port budgets after it, timing repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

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
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
  tee -file $report -append -quiet {report_design_area}
}

# Arrival at every register clock pin, midway between early and late as the
# port budgets take it, and the tool's own latency report
proc clock_figures {label report} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set file [open $report a]
  foreach scene $::env(CORNERS) {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [expr {[dict get $corners $scene] * 1e9}]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %s: %d register clock pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $label $scene [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $file $line
    puts "[file tail $report]: $line"
  }
  close $file
  foreach scene $::env(CORNERS) {
    report_clock_latency -scenes $scene -digits 3 >> $report
  }
}

# Registers on port paths, by their clock pins. Scan ports are left out,
# since scan_enable reaches every register and sign-off holds it constant.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend registers [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend registers [get_full_name [$pin instance]]
  }
  set registers [lsort -unique $registers]
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] in $registers} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# The largest distance of a port register's arrival from the mean arrival
# over all registers, in ns, at any corner
proc port_register_offset {pins} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set worst 0.0
  foreach scene $::env(CORNERS) {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [dict get $corners $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $latencies {
      if {[get_full_name $pin] in $pins} {
        set worst [expr {max($worst, abs([dict get $corners $scene] - $mean) * 1e9)}]
      }
    }
  }
  return $worst
}

# The delay buffers that the tree builder strings on the clock port's own net,
# in order from the port
proc port_delay_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match delaybuf_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain [$next getName]
    set net [[$next findITerm X] getNet]
  }
}

# The clock buffers that drive a pin, back to the first cell that is not one
proc buffers_before {iterm} {
  set names {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $names
    }
    set inst [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      return $names
    }
    lappend names [$inst getName]
    set iterm [$inst findITerm A]
  }
}

# Register clock pins over a slew, with their slews
proc slow_clock_pins {limit} {
  set result {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend result [sta::sta_to_db_pin $pin] $slew
    }
  }
  return $result
}

# Slow-corner clock arrival over all register clock pins: min, max and the
# latest pin
proc clock_range {{skip {}}} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set low 1e9
  set high -1e9
  set latest ""
  dict for {pin corners} $latencies {
    set time [dict get $corners slow]
    if {[dict exists $skip [get_full_name $pin]]} {
      continue
    }
    set low [expr {min($low, $time)}]
    if {$time > $high} {
      set high $time
      set latest $pin
    }
  }
  return [list [expr {$low * 1e9}] [expr {$high * 1e9}] $latest]
}

# The tree builder's delay buffers on the clock path to a register clock pin,
# nearest the pin first
proc delay_buffers_to {pin} {
  set names {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $names
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]] || [string match */delaybuf_* [$inst getName]]} {
      lappend names [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return $names
    }
  }
}

# A buffer leaves the netlist and its loads join its input net; the returned
# record puts it back
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $input
    }
  }
  set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$input getName] [$output getName] $loads]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}

proc restore_buffer {record} {
  lassign $record name master location input output loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input]
  [$inst findITerm X] connect $net
  foreach load $loads {
    lassign $load load_inst pin
    set iterm [[$block findInst $load_inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Delay buffers come off the path to the latest register, one at a time, while
# that narrows the spread of arrivals. The port's own chain is trimmed later.
proc trim_gate_delays {} {
  set chain [port_delay_chain]
  set skip {}
  foreach pin [port_register_pins] {
    dict set skip $pin 1
  }
  lassign [clock_range $skip] low high latest
  puts [format "gate delays: arrival %.3f to %.3f ns at ss" $low $high]
  set removed {}
  while {1} {
    set candidates [lmap name [delay_buffers_to $latest] {
      expr {$name in $chain ? [continue] : $name}
    }]
    if {![llength $candidates]} {
      break
    }
    set buffer [lindex $candidates 0]
    set saved [bypass_buffer $buffer]
    estimate_parasitics -placement
    lassign [clock_range $skip] trial_low trial_high trial_latest
    puts [format "gate delays: %.3f to %.3f ns without %s" $trial_low $trial_high $buffer]
    if {$trial_high - $trial_low >= $high - $low} {
      restore_buffer $saved
      estimate_parasitics -placement
      puts "gate delays: $buffer back"
      break
    }
    lappend removed $buffer
    set low $trial_low
    set high $trial_high
    set latest $trial_latest
  }
  puts "gate delays: [llength $removed] removed: $removed"
}

# Buffers come off the port's own delay chain, from its end, while that
# brings the port registers closer to the mean arrival
proc trim_port_chain {port_target} {
  set port_pins [port_register_pins]
  set offset [port_register_offset $port_pins]
  puts [format "port registers: %d, %.3f ns from the mean, target %.2f ns" [llength $port_pins] $offset $port_target]
  foreach buffer [lreverse [port_delay_chain]] {
    if {$offset <= $port_target} {
      break
    }
    set inst [[ord::get_db_block] findInst $buffer]
    set master [[$inst getMaster] getName]
    set input [[[$inst findITerm A] getNet] getName]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [$inst getLocation] x y
    remove_buffers $buffer
    estimate_parasitics -placement
    set trial [port_register_offset $port_pins]
    puts [format "port registers: %.3f ns from the mean without %s" $trial $buffer]
    # A buffer too many comes back, and the trim ends
    if {$trial >= $offset} {
      insert_buffer -buffer_cell $master -net $input -load_pins [get_pins $loads] \
        -location [list [um $x] [um $y]] -buffer_name $buffer
      estimate_parasitics -placement
      puts [format "port registers: %.3f ns from the mean with %s back" \
        [port_register_offset $port_pins] $buffer]
      break
    }
    set offset $trial
  }
}

proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

# Leaf nets whose register clock pins are over the slew limit get a second
# buffer beside the first, which takes the half of the loads farther from
# it. Registers on a net that also drives clock buffers move to the nearest
# of those buffers' nets.
# Only nets with an over-limit pin of an instance whose name matches the
# pattern are split.
proc split_clock_leaves {limit cell {pattern *}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set nets {}
  foreach {iterm slew} [slow_clock_pins $limit] {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set split 0
  set moved 0
  dict for {name net} $nets {
    set driver ""
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_clock_buffer [$iterm getInst]]} {
        # the tree builder's dummy loads have no output net
        if {[[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
          lappend buffers [$iterm getInst]
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    if {[llength $buffers]} {
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set best ""
        foreach buffer $buffers {
          lassign [$buffer getLocation] bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
          }
        }
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr moved
      }
      continue
    }
    set leaf [$driver getInst]
    lassign [$leaf getLocation] lx ly
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend far [list [expr {abs($x - $lx) + abs($y - $ly)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -index 0 -decreasing $far] 0 [expr {[llength $far] / 2 - 1}]]
    if {![llength $far]} {
      continue
    }
    set sx 0
    set sy 0
    foreach item $far {
      set sx [expr {$sx + [lindex $item 2]}]
      set sy [expr {$sy + [lindex $item 3]}]
    }
    # The new net's name differs from the buffer's, since a net named like
    # an instance breaks the reading of extracted parasitics (STA-1652)
    set stem ${name}_split
    for {set k 1} {[$block findInst $stem] ne "NULL" || [$block findNet ${stem}_net] ne "NULL"} {incr k} {
      set stem ${name}_split$k
    }
    set buffer [odb::dbInst_create $block $master $stem]
    set out [odb::dbNet_create $block ${stem}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm X] connect $out
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "clock leaves: $split split, $moved registers moved to leaf nets"
}

# Clock pins of hardened blocks, which carry their own tree, leave the clock
# net before the tree is built, so that the builder does not balance them
# with the registers.
proc detach_block_clocks {master_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  if {![llength $pins]} {
    error "no instance of $master_name"
  }
  return $pins
}

# A root buffer beside the clock port drives the tree and the blocks' chains.
# Without it the port's own net reached the tree's first buffer, 0.4 pF at a
# 0.85 ns slew, and the chains started 1.5 ns after the port.
proc buffer_clock_port {cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_root]
  set root_net [odb::dbNet_create $block clock_root_net]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [dbu 10.0]}]
  $root setPlacementStatus PLACED
  return $root
}

# The blocks' clock pins are fed by one balanced tree from the clock port. The
# pins sit one above the other (the lane stack's west edge), so a trunk runs
# from the port to the midpoint of the pins, and each fork there drives the
# midpoint of its half, down to the pins. Every pin then has the same wire
# length and the same buffers. Forks are buffer pairs on one net, one buffer
# a branch, and a branch longer than spacing um gets repeaters.
namespace eval block_clock {
  variable block
  variable master
  variable count 0
}

proc block_clock::buffer {net x y} {
  variable block
  variable master
  variable count
  set buffer [odb::dbInst_create $block $master early_clock_$count]
  set out [odb::dbNet_create $block early_clock_net_$count]
  incr count
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $out
}

# A straight run of repeaters from (x0, y0) towards (x1, y1), down and then
# across; the net that arrives is returned
proc block_clock::run {net x0 y0 x1 y1 spacing} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set stages [expr {int(ceil($length / $spacing)) - 1}]
  for {set k 1} {$k <= $stages} {incr k} {
    set along [expr {$length * $k / ($stages + 1)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [buffer $net $x $y]
  }
  return $net
}

# Pins are {iterm x y}, sorted by y; net arrives at (x, y)
proc block_clock::branch {net x y pins spacing} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm
    $iterm connect $net
    return
  }
  set low  [lindex $pins 0 2]
  set high [lindex $pins end 2]
  set middle [expr {($low + $high) / 2}]
  set tap_x [lindex $pins 0 1]
  set net [run $net $x $y $tap_x $middle $spacing]
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    branch [buffer $net $tap_x $middle] $tap_x $middle $part $spacing
  }
}

proc attach_block_clocks {pins root cell spacing} {
  set block_clock::block [ord::get_db_block]
  set block_clock::master [[ord::get_db] findMaster $cell]
  set block_clock::count 0
  set port_net [[$block_clock::block findBTerm clk] getNet]

  set sorted {}
  foreach item $pins {
    lassign $item iterm old_net
    set box [$iterm getBBox]
    lappend sorted [list $iterm [expr {[um [$box xMin]] - 10.0}] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] $old_net]
  }
  set sorted [lsort -real -index 2 $sorted]
  set xs [lsort -real [lmap item $sorted {lindex $item 1}]]
  if {[lindex $xs end] - [lindex $xs 0] > 1.0} {
    error "block clocks: the pins are not in one column ([lindex $xs 0] to [lindex $xs end] um)"
  }
  if {[llength $sorted] & ([llength $sorted] - 1)} {
    error "block clocks: [llength $sorted] pins, the tree takes a power of two"
  }

  # The trunk's first buffer sits beside the root on the port's own net, so
  # that the blocks do not wait for the root buffer, which drives the trees
  # of the registers and the banks.
  lassign [$root getLocation] x0 y0
  set x0 [um $x0]
  set y0 [um $y0]
  set net [block_clock::buffer $port_net $x0 $y0]
  block_clock::branch $net $x0 $y0 $sorted $spacing

  foreach item $sorted {
    set old_net [lindex $item 3]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "block clocks: [llength $sorted] pins, $block_clock::count buffers, spacing $spacing um"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_stage place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# conb_1 beside some cells breaks npc.2 in the kit's deck
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A level's own edits of the placed design, legalized with the tree
foreach hook [env_list CTS_PRE_TCL] {
  source $hook
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set root_buffer sky130_fd_sc_hd__clkbuf_16
set buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
repair_clock_inverters
set early_blocks [env_list CTS_EARLY_BLOCK]
if {[llength $early_blocks]} {
  set detached [detach_block_clocks $early_blocks]
  set clock_root [buffer_clock_port $root_buffer]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $root_buffer -buf_list $buffers
# In trials on the placed top of run record 19 (global-route estimate, ss),
# chains of their own brought the lanes' pins to 1.393, 1.562, 1.802 and
# 2.062 ns. The balanced tree brought all four to 2.298 to 2.339 ns from the
# port at the band's west end, and to 1.817 to 1.836 ns from its east end,
# above the lanes' pins, where the 1,249 um trunk needs no repeater.
# From the west end the trunk to the pins' midpoint is over 1,300 um, and at
# that spacing it got one repeater; each clkbuf_16 stage on these wires takes
# 0.5 to 0.65 ns at ss, so one stage over the whole trunk, at 2,600 um, gave
# the pins 0.26 ns less in a trial of run record 21 at global route, with
# their slew under 0.46 ns. A single buffer driving all four pins along one
# spine from the midpoint gave 1.84 to 2.24 ns and up to 1.2 ns of slew at
# the spine's ends, so the pins keep their matched forks.
if {[llength $early_blocks]} {
  attach_block_clocks $detached $clock_root $root_buffer 2600.0
}

# A level's own edits of the built tree, legalized with it below
foreach hook [env_list CTS_POST_TREE_TCL] {
  source $hook
}

# The builder treats a block's root gate as a macro sink, and put two
# buffers between the clock port and the gate, and a third between the gate
# and the register tree. Without them the lane's mean arrival fell from 4.21
# to 3.61 ns at ss in a trial on the placed lane, and its spread from 0.88 to
# 0.66 ns. The port registers are brought back to the mean below.
if {![llength $early_blocks]} {
  set block [ord::get_db_block]
  set stripped {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set before [buffers_before [$inst findITerm CLK]]
    if {![llength $before]} {
      continue
    }
    set source [[[$block findInst [lindex $before end]] findITerm A] getNet]
    if {[lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] clk] < 0} {
      continue
    }
    lappend stripped {*}$before
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
        lappend stripped [[$iterm getInst] getName]
      }
    }
  }
  if {[llength $stripped]} {
    puts "root gate: [llength $stripped] buffers removed: $stripped"
    remove_buffers {*}$stripped
    repair_clock_nets
  }
}

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_cts -out_file [stage_file cts_tree.rpt]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set clock_report [stage_file cts_clock.rpt]
file delete $clock_report
clock_figures tree $clock_report

# Leaves are split above 0.12 ns at the slow corner in the placement
# estimate: routed, the first layouts read 212 ps at tt on 14 lane clock
# pins and 670 ps on 2 top pins, against 150 ps at sign-off. At 0.1 ns
# every one of the lane's 316 leaves was split, and the reroute after
# antenna repair at global route stopped on congestion (GRT-0232).
split_clock_leaves 0.12 $root_buffer
# The row store's leaves are split further: it is the densest part of the
# lane, and in run record 12 its clock pins read up to 154.53 ps at tt
# (20 pins over 150 ps), routed, where the rest of the lane stayed under.
# The top has no such instances.
estimate_parasitics -placement
split_clock_leaves 0.105 $root_buffer {u_row_store/*}
detailed_placement

# Dummy loads beside their leaf buffers
# Legalization can take a dummy load of the tree builder far from the leaf
# that it loads: at the top, clkload8 sat 683 um from its buffer, and that
# wire put 7 register clock pins of the leaf at up to 216 ps at tt in run
# record 13.
set moved_loads {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__clk*_* $master] || [llength [$inst getITerms]] < 2} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : 0}
  }]
  set input [$inst findITerm A]
  if {1 in $outputs || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > [dbu 20.0]} {
        $inst setLocation $dx $dy
        lappend moved_loads "[$inst getName] [expr {(abs($x - $dx) + abs($y - $dy)) / [dbu 1.0]}]"
      }
    }
  }
}
puts "dummy loads moved to their leaves: [llength $moved_loads] ([join $moved_loads {, }] um)"
if {[llength $moved_loads]} {
  detailed_placement
}
estimate_parasitics -placement

# The builder balances the few ungated registers on the port's own net
# against the latest gated leaf, by a chain of delay buffers, which leaves
# them about 0.6 ns after the mean arrival at ss. Sign-off holds port
# registers within 0.3 ns of the mean, or 0.5 ns in a level with macros, so
# buffers come off the chain, one at a time, while that brings them closer.
set port_target 0.25
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set port_target 0.45
    break
  }
}
trim_port_chain $port_target

# In the lane the builder's delay buffers before the row store's clock gates
# left those leaves after every leaf of the main tree (run record 20), which
# set the lane's insertion delay. They come off while that narrows the spread
# of the other registers, and the port chain follows the new mean.
if {[env_list CTS_TRIM_GATE_DELAYS] eq "1"} {
  trim_gate_delays
  detailed_placement
  estimate_parasitics -placement
  trim_port_chain $port_target
}

detailed_placement
estimate_parasitics -placement
clock_figures adjusted $clock_report

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# Port delays count from the mean arrival once the tree exists, so the SDC is
# read again before repair.
read_sdc $::env(SDC_FILE)
timing_figures [stage_file cts_before_repair.rpt]

set setup_margin 0.05
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement

# Buffers from the repair join the supply nets by the rules of the grid stage
global_connect
estimate_parasitics -placement
write_stage cts

clock_figures repaired $clock_report
timing_figures [stage_file cts_timing.rpt]
