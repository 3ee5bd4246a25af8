# =============================================================================
# check_floorplan.tcl : floorplan, scan chains, constraints and supply of a level
# =============================================================================
#
# usage: make check-floorplan
#    or: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk \
#          run RUN_SCRIPT=flow/check_floorplan.tcl CHECK_DB=DATABASE [CHECK_CHAINS=LIST]
#
# CHECK_DB is a placed database. The chain list is the one that placement
# wrote, build/LEVEL/scan_chains.txt, unless CHECK_CHAINS names another.
# The top's wiring from its scan ports to the lanes is compared with the
# level's RTL (VERILOG_FILES).
# Prints one PASS or FAIL line an item and exits with 1 if any item fails.
# make test-check-floorplan passes the clean databases, then writes faulty
# copies under build/flow/check_test and requires each to fail its item
# (FAULTS in flow/test_check_floorplan.py).

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Plan of each level
# -----------------------------------------------------------------------------
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set plans {
  alder_lane {
    layers      {met1 met4}
    utilization {45 55}
    edges       {west *}
  }
  alder_cce {
    layers       {met1 met5}
    edges        {north {clk rst_n reg_*} west {in_*} east {out_*} south {scan_*}}
    aspect       1.4
    orientation  {sky130_sram_2kbyte_1rw1r_32x512_8 MY alder_lane R0}
    sram_spacing 60.0
    lane_channel 40.0
    west_keepout 20.0
    scan_lanes   alder_lane
  }
}
set plan [dict get $plans $::env(DESIGN_NAME)]

set failures 0
proc result {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# An SDC name that matches nothing is only a warning in OpenSTA: count those
# while the file is read.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
read_corners
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts "check_floorplan: $::env(DESIGN_NAME) in $::env(CHECK_DB)"

proc rect {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Gap between two rectangles, 0 where they touch or overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Utilization before repair
# -----------------------------------------------------------------------------
# Buffers from buffer_ports and repair_design are marked TIMING and left out.
set cell_area 0.0
foreach inst $cells {
  if {[$inst getSourceType] ne "TIMING"} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set free [expr {$free - [um [$box getDX]] * [um [$box getDY]]}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set free [expr {$free - [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $free}]
if {[dict exists $plan utilization]} {
  lassign [dict get $plan utilization] low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the free core area, planned %s to %s%%" $utilization $low $high]
} else {
  puts [format "NOTE utilization: %.1f%% of the free core area, no bar at this level" $utilization]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
if {[dict exists $plan aspect]} {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  set rectangle [[$block getDieAreaPolygon] isRect]
  result outline [expr {$aspect <= [dict get $plan aspect] && $rectangle}] \
    [format "die %.2f x %.2f um, aspect %.2f (%.2f at most), %s" $width $height $aspect \
      [dict get $plan aspect] [expr {$rectangle ? "rectangle" : "not a rectangle"}]]
}

# -----------------------------------------------------------------------------
# Macros: legal, oriented and spaced
# -----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] > 0 && [overlap [rect $box] [rect [$other getBBox]]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros inside the core, on grid, apart"}]

if {[dict exists $plan orientation]} {
  set wrong {}
  set counted 0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $plan orientation $master]} {
      continue
    }
    incr counted
    if {[$inst getOrient] ne [dict get $plan orientation $master]} {
      lappend wrong "[$inst getName] is [$inst getOrient]"
    }
  }
  result orientation [expr {$counted && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$counted macros as planned ([dict get $plan orientation])"}]
}

if {[dict exists $plan sram_spacing]} {
  set close {}
  foreach inst $macros {
    foreach other $macros {
      if {[string compare [$other getName] [$inst getName]] <= 0} {
        continue
      }
      set masters [lsort [list [[$inst getMaster] getName] [[$other getMaster] getName]]]
      set need [expr {$masters eq {alder_lane alder_lane} ? [dict get $plan lane_channel] : [dict get $plan sram_spacing]}]
      set apart [gap [rect [$inst getBBox]] [rect [$other getBBox]]]
      if {$apart < $need - 0.001} {
        lappend close [format "%s to %s %.2f um, %s needed" [$inst getName] [$other getName] $apart $need]
      }
    }
  }

  # Lane channels, south to north: no wider than planned
  set channel [dict get $plan lane_channel]
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "alder_lane"} {
      lappend lanes [list [um [[$inst getBBox] yMin]] $inst]
    }
  }
  set lanes [lsort -real -index 0 $lanes]
  set channels {}
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set lower [lindex $lanes $i-1 1]
    set upper [lindex $lanes $i 1]
    set apart [gap [rect [$lower getBBox]] [rect [$upper getBBox]]]
    lappend channels $apart
    if {$apart > $channel + 0.001} {
      lappend close [format "%s to %s %.2f um, %s at most" [$lower getName] [$upper getName] $apart $channel]
    }
  }
  if {![llength $channels]} {
    lappend close "[llength $lanes] lanes, no channel between two"
  }
  result spacing [expr {![llength $close]}] \
    [expr {[llength $close] ? [join $close "; "] : [format "banks %s um from any macro, %d lane channels %.2f to %.2f um, %s planned" \
      [dict get $plan sram_spacing] [llength $channels] [tcl::mathfunc::min {*}$channels] \
      [tcl::mathfunc::max {*}$channels] $channel]}]
}

# -----------------------------------------------------------------------------
# Keep-out strip west of the banks
# -----------------------------------------------------------------------------
if {[dict exists $plan west_keepout]} {
  set width [dict get $plan west_keepout]
  set outer_left 1e9
  set low 1e9
  set high -1e9
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lassign [rect [$inst getBBox]] x0 y0 x1 y1
      set outer_left [expr {min($outer_left, $x0)}]
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
  }
  set strip [list [um [$core xMin]] $low $outer_left $high]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [rect [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $strip 0] + 0.001 && $x1 >= $outer_left - 0.001 &&
        $y0 <= $low + 0.001 && $y1 >= $high - 0.001} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst $cells {
    if {[$inst isPlaced] && [overlap $strip [rect [$inst getBBox]]]} {
      incr intruders
    }
  }
  set strip_width [expr {$outer_left - [um [$core xMin]]}]
  result keepout [expr {$strip_width >= $width - 0.001 && $covered && !$intruders}] \
    [format "west strip %.2f um wide (planned %.2f at least), %s, %d cells in it" \
      $strip_width $width [expr {$covered ? "under a placement blockage" : "no placement blockage over it"}] $intruders]
}

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
proc pin_edge {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} [dict get $plan edges] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set found [pin_edge $bterm $die]
  if {$wanted eq ""} {
    lappend misplaced "$name has no planned edge"
  } elseif {$found ne $wanted} {
    lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}], planned $wanted"
  }
}
result pins [expr {$signal_pins && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$signal_pins signal pins on their planned edges"}]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
lassign [dict get $plan layers] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
result layers [expr {$settings eq [list $bottom_layer $top_layer] && ![llength $above]}] \
  [format "flow routes %s to %s, planned %s to %s%s" {*}$settings $bottom_layer $top_layer \
    [expr {[llength $above] ? ", [join [lsort -unique $above] {, }]" : ", no pin or grid above"}]]

# -----------------------------------------------------------------------------
# Scan flops and chains
# -----------------------------------------------------------------------------
set plain {}
set open_scan {}
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {![is_scan_flop $master]} {
    lappend plain [$inst getName]
    continue
  }
  lappend scan_flops $inst
  foreach pin {SCE SCD} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend open_scan "[$inst getName]/$pin"
    }
  }
}

# Driver of a net, back through buffers and inverters: {port NAME},
# {pin INSTANCE/PIN} or {open NET}. With gates set it also passes a gate
# whose other inputs come from scan_enable, as at the top's scan ports.
proc scan_source {net gates} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return {open {no net}}
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    set outputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $ports] + [llength $outputs] != 1} {
      return [list open [$net getName]]
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0]]
    }

    set iterm [lindex $outputs 0]
    set inst [$iterm getInst]
    set pin [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      return $pin
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {$gates && [llength $inputs] > 1} {
      set inputs [lmap input $inputs {
        if {[scan_source [$input getNet] 0] eq {port scan_enable}} {
          continue
        }
        set input
      }]
    }
    if {[llength $inputs] != 1} {
      return $pin
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list open [$net getName]]
}

# Chain list
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
} else {
  set chain_file [stage_file scan_chains.txt]
}
set faults {}
set heads {}
set chains {}
if {[catch {open $chain_file} handle]} {
  lappend faults "no chain list ($handle)"
} else {
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp {^chain (\S+)$} $line -> name]} {
      lappend heads $name
      lappend chains {}
    } elseif {[llength $chains] && [regexp {^(flop|lockup) (\S+)$} $line -> kind name]} {
      lset chains end end+1 [list $kind $name]
    } else {
      lappend faults "line $number unread: $line"
    }
  }
  close $handle
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  lappend faults "[llength $chains] chains listed, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}

# Each chain from scan_in to scan_out, every element driven by the one
# listed before it
set listed [dict create]
set lockups 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set head [lindex $heads $k]
  set elements [lindex $chains $k]
  if {![llength $elements]} {
    lappend faults "chain $k lists nothing"
    continue
  }
  if {[lindex $elements 0] ne [list flop $head]} {
    lappend faults "chain $k begins at [join [lindex $elements 0] { }], not flop $head"
  }
  set previous [list port "scan_in\[$k\]"]
  if {[$block findBTerm "scan_in\[$k\]"] eq "NULL"} {
    lappend faults "chain $k: no port scan_in\[$k\]"
  }
  foreach element $elements {
    lassign $element kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $k: no $kind $name in the design"
      set previous [list pin "$name/Q"]
      continue
    }
    if {[dict exists $listed $name]} {
      lappend faults "chain $k: $name listed twice"
    }
    dict set listed $name $k
    set master [$inst getMaster]
    if {$kind eq "flop"} {
      set input SCD
      set right [is_scan_flop $master]
    } else {
      set input D
      set right [expr {[$master isSequential] && ![is_flop $master]}]
      incr lockups
    }
    if {!$right || [$inst findITerm $input] eq "NULL"} {
      lappend faults "chain $k: $name is a [$master getName], not a $kind"
      set previous [list pin "$name/Q"]
      continue
    }
    set source [scan_source [[$inst findITerm $input] getNet] 1]
    if {$source in [list [list pin "$name/Q"] [list pin "$name/Q_N"]]} {
      lappend faults "chain $k: $name/$input from its own output"
    } elseif {$source ne $previous} {
      lappend faults "chain $k: $name/$input from [join $source { }], listed after [join $previous { }]"
    }
    set previous [list pin "$name/Q"]
  }
  set output [$block findBTerm "scan_out\[$k\]"]
  if {$output eq "NULL"} {
    lappend faults "chain $k: no port scan_out\[$k\]"
  } elseif {[set source [scan_source [$output getNet] 1]] ne $previous} {
    lappend faults "chain $k: scan_out\[$k\] from [join $source { }], listed after [join $previous { }]"
  }
}

# -----------------------------------------------------------------------------
# Lane chains through the top's scan ports
# -----------------------------------------------------------------------------
# The lane pin that each scan port should reach is read from the level's
# RTL (the lane instances' scan slices and their gated assigns), not from
# the database under check.
set lane_faults {}
set lane_wires {}
set lane_names {}
set lane_traced 0
if {[dict exists $plan scan_lanes]} {
  set lane_master [dict get $plan scan_lanes]

  # Top module's text
  set rtl_file ""
  set body ""
  foreach file [env_list VERILOG_FILES] {
    if {[catch {open $file} handle]} {
      lappend lane_faults "RTL file unreadable ($handle)"
      continue
    }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    if {[regexp -indices "\\ymodule\\s+$::env(DESIGN_NAME)\\y" $text start]} {
      if {$rtl_file ne ""} {
        lappend lane_faults "module $::env(DESIGN_NAME) in both [file tail $rtl_file] and [file tail $file]"
      }
      set rtl_file $file
      set body [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 1]]]
    }
  }
  if {$rtl_file eq ""} {
    lappend lane_faults "no module $::env(DESIGN_NAME) in VERILOG_FILES"
  }

  # Gated assigns, bit by bit, looked up from the lane side
  set range {(\w+)\s*\[(\d+)(?::(\d+))?\]}
  set gated [dict create]
  foreach {match target high low source source_high source_low} \
      [regexp -all -inline "\\yassign\\s+$range\\s*=\\s*$range\\s*&\\s*\\{\\s*\\d+\\s*\\{\\s*scan_enable\\s*\\}\\s*\\}\\s*;" $body] {
    if {$low eq ""} { set low $high }
    if {$source_low eq ""} { set source_low $source_high }
    if {$high - $low != $source_high - $source_low} {
      lappend lane_faults "assign to $target\[$high:$low\] unread: widths differ"
      continue
    }
    for {set bit 0} {$bit <= $high - $low} {incr bit} {
      set to "$target\[[expr {$low + $bit}]\]"
      set from "$source\[[expr {$source_low + $bit}]\]"
      dict set gated INPUT $to $from
      dict set gated OUTPUT $from $to
    }
  }

  # Lane instances in RTL order, and the port each scan pin should reach
  foreach {match name connections} [regexp -all -inline "\\y$lane_master\\s+(\\w+)\\s*\\((\[^;\]*)\\)\\s*;" $body] {
    lappend lane_names $name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
      lappend lane_faults "no $lane_master $name in the design"
      continue
    }
    foreach {pin direction} {scan_in INPUT scan_out OUTPUT} {
      set width 0
      while {[[$inst getMaster] findMTerm "$pin\[$width\]"] ne "NULL"} {
        incr width
      }
      if {![regexp "\\.$pin\\s*\\(\\s*$range\\s*\\)" $connections -> net high low]} {
        lappend lane_faults "$name/$pin not connected to a slice in [file tail $rtl_file]"
        continue
      }
      if {$low eq ""} { set low $high }
      if {$high - $low + 1 != $width} {
        lappend lane_faults "$name/$pin is $width bits, [file tail $rtl_file] gives [expr {$high - $low + 1}]"
        continue
      }
      for {set bit 0} {$bit < $width} {incr bit} {
        set wire "$net\[[expr {$low + $bit}]\]"
        if {![dict exists $gated $direction $wire]} {
          lappend lane_faults "$name/$pin\[$bit\] on $wire, which no gated assign joins to a port"
          continue
        }
        lappend lane_wires [list $name "$pin\[$bit\]" $direction [dict get $gated $direction $wire]]
      }
    }
  }
  if {$rtl_file ne "" && ![llength $lane_names]} {
    lappend lane_faults "no $lane_master instance in [file tail $rtl_file]"
  }
  foreach inst $macros {
    if {$rtl_file ne "" && [[$inst getMaster] getName] eq $lane_master && [$inst getName] ni $lane_names} {
      lappend lane_faults "[$inst getName] is not a lane of [file tail $rtl_file]"
    }
  }

  # Every scan port above the top's own chains carries exactly one lane pin
  foreach bterm [$block getBTerms] {
    if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$bterm getName] -> base index] ||
        $index < $::env(SCAN_CHAINS)} {
      continue
    }
    set users [lsearch -all -index 3 -exact $lane_wires [$bterm getName]]
    if {[llength $users] != 1} {
      lappend lane_faults "[$bterm getName] reaches [llength $users] lane pins in the RTL"
    }
  }

  # Trace each connection in the layout
  foreach wire $lane_wires {
    lassign $wire name pin direction port
    set iterm [[$block findInst $name] findITerm $pin]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend lane_faults "no port $port for $name/$pin"
    } elseif {[$iterm getNet] eq "NULL"} {
      lappend lane_faults "$name/$pin unconnected"
    } elseif {$direction eq "INPUT"} {
      set source [scan_source [$iterm getNet] 1]
      if {$source ne [list port $port]} {
        lappend lane_faults "$name/$pin from [join $source { }], not port $port"
      } else {
        incr lane_traced
      }
    } else {
      set source [scan_source [$bterm getNet] 1]
      if {$source ne [list pin "$name/$pin"]} {
        lappend lane_faults "$port from [join $source { }], not pin $name/$pin"
      } else {
        incr lane_traced
      }
    }
  }
}

set left_out {}
foreach inst $scan_flops {
  if {![dict exists $listed [$inst getName]]} {
    lappend left_out [$inst getName]
  }
}
if {[llength $left_out]} {
  lappend faults "[llength $left_out] flops in no chain ([join [lrange $left_out 0 2] {, }])"
}

set scan [llength $scan_flops]
set traced [expr {[dict size $listed] - $lockups}]
set detail [format "%d scan flops, %d plain flops%s%s; " $scan [llength $plain] \
  [expr {[llength $plain] ? " ([lrange $plain 0 4])" : ""}] \
  [expr {[llength $open_scan] ? ", unconnected [lrange $open_scan 0 4]" : ""}]]
if {[llength $faults]} {
  append detail "[llength $faults] chain faults in [file tail $chain_file]: [join [lrange $faults 0 4] {; }]"
} else {
  append detail "[llength $chains] chains of $traced flops and $lockups lockup latches traced from scan_in to scan_out as listed in [file tail $chain_file]"
}
if {[dict exists $plan scan_lanes]} {
  set ports [lsort -unique [lmap wire $lane_wires {lindex $wire 3}]]
  if {[llength $lane_faults]} {
    append detail "; $lane_traced of [llength $lane_wires] lane connections traced: [join [lrange $lane_faults 0 4] {; }]"
  } else {
    set inputs [lmap port [lsearch -all -inline $ports scan_in*] {regexp -inline {\d+} $port}]
    set outputs [lmap port [lsearch -all -inline $ports scan_out*] {regexp -inline {\d+} $port}]
    append detail [format "; %d lane connections traced, scan_in\[%d:%d\] to the scan inputs of %s and their scan outputs to scan_out\[%d:%d\], as wired in %s" \
      $lane_traced [tcl::mathfunc::max {*}$inputs] [tcl::mathfunc::min {*}$inputs] [join $lane_names {, }] \
      [tcl::mathfunc::max {*}$outputs] [tcl::mathfunc::min {*}$outputs] [file tail $rtl_file]]
  }
}
result scan [expr {$scan && ![llength $plain] && ![llength $open_scan] && ![llength $faults] && ![llength $lane_faults]}] $detail

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set block_pins {}
foreach type {POWER GROUND} {
  set pinned 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq $type && [llength [$bterm getBPins]]} {
      set pinned 1
    }
  }
  if {!$pinned} {
    lappend block_pins "no [string tolower $type] pin"
  }
}
result supply [expr {$supply_pins && ![llength $unconnected] && ![llength $block_pins]}] \
  [format "%d of %d supply pins on a supply net%s%s" [expr {$supply_pins - [llength $unconnected]}] \
    $supply_pins [expr {[llength $unconnected] ? ", open: [lrange $unconnected 0 4]" : ""}] \
    [expr {[llength $block_pins] ? ", [join $block_pins {, }]" : ""}]]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
result sdc [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? [join $unmatched "; "] : "every name in [file tail $::env(SDC_FILE)] matches"}]

tee -variable setup -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
set findings [lsearch -all -inline -not -regexp [split $setup "\n"] {^\s*$}]
result constrained [expr {![llength $findings]}] \
  [expr {[llength $findings] ? [join [lrange $findings 0 9] "; "] : "check_setup finds no unconstrained endpoint, unclocked register or loop"}]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
