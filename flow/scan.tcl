# =============================================================================
# scan.tcl : scan chains stitched by location, with lockup latches
# =============================================================================
#
# The RTL gives every chain a head register, which takes the scan input, and
# a tail register, which drives the scan output; both are on the free clock.
# After global placement every other scan flop of the level is put on one of
# the chains between them:
#
#   - Flops are grouped by the net on their clock pin (the free clock, the
#     lane's root gate, each row gate). The largest group is split between
#     the chains by height; the other groups go whole to the chain that is
#     shortest at the time, largest group first.
#   - Within a chain each group is ordered by location: out along the lower
#     half of its flops and back along the upper half, each half in columns
#     of COLUMN um, up and down in turn.
#   - Where two neighbours in a chain have different clock nets, a lockup
#     latch (dlxtn, transparent while the launching clock is low) sits
#     between them, clocked by the launching flop's clock.
#
# The chains are written to a file, one element a line in shift order, for
# the shift simulation.

namespace eval scan {
  variable column 20.0
  variable lockup_master sky130_fd_sc_hd__dlxtn_1
  variable repeater_master sky130_fd_sc_hd__buf_4
}

# Location of an instance's origin, in um
proc scan::location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc scan::clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock net"
  }
  return $net
}

# Serpentine in columns: ascending x, or descending with reverse; y up and
# down in turn
proc scan::columns {insts reverse} {
  variable column
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend keyed [list [expr {int(floor($x / $column))}] $y $inst]
  }
  # lsort is stable, so the second sort keeps y ascending within a column
  set keyed [lsort -real -index 1 $keyed]
  if {$reverse} {
    set keyed [lsort -integer -decreasing -index 0 $keyed]
  } else {
    set keyed [lsort -integer -increasing -index 0 $keyed]
  }
  set ordered {}
  set current ""
  set run {}
  set index 0
  foreach item $keyed {
    lassign $item col y inst
    if {$col ne $current && [llength $run]} {
      if {$index % 2} {
        set run [lreverse $run]
      }
      lappend ordered {*}$run
      set run {}
      incr index
    }
    set current $col
    lappend run $inst
  }
  if {$index % 2} {
    set run [lreverse $run]
  }
  lappend ordered {*}$run
  return $ordered
}

# Out along the lower half, back along the upper half
proc scan::out_and_back {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set by_y {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend by_y [list $y $inst]
  }
  set by_y [lsort -real -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set lower [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 1}]
  set upper [lmap item [lrange $by_y $half end] {lindex $item 1}]
  return [concat [columns $lower 0] [columns $upper 1]]
}

# Splits instances into count parts by height, lowest first
proc scan::split_by_height {insts count} {
  set by_y {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend by_y [list $y $inst]
  }
  set by_y [lsort -real -index 0 $by_y]
  set parts {}
  set total [llength $by_y]
  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$k * $total / $count}]
    set to   [expr {($k + 1) * $total / $count - 1}]
    lappend parts [lmap item [lrange $by_y $from $to] {lindex $item 1}]
  }
  return $parts
}

# heads and tails: lists of instance names, one a chain, in chain order
proc scan::stitch {heads tails chain_file} {
  variable lockup_master
  set block [ord::get_db_block]
  set count [llength $heads]
  if {$count != [llength $tails] || $count == 0} {
    error "scan: [llength $heads] heads and [llength $tails] tails"
  }
  set ends {}
  foreach name [concat $heads $tails] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_scan_flop [$inst getMaster]]} {
      error "scan: chain end $name is not a scan flop"
    }
    lappend ends $inst
  }

  # Flops by clock net
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]] || $inst in $ends} {
      continue
    }
    dict lappend groups [[clock_net $inst] getName] $inst
  }
  set sizes {}
  dict for {net insts} $groups {
    lappend sizes [list $net [llength $insts]]
  }
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  puts "scan: [llength $sizes] clock nets: [join [lmap item $sizes {join $item =}] {, }]"

  # The largest group split by height, the rest whole to the shortest chain
  set largest [lindex $sizes 0 0]
  set parts [split_by_height [dict get $groups $largest] $count]
  set chains {}
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chains [list [lindex $parts $k]]
    lappend lengths [llength [lindex $parts $k]]
  }
  foreach item [lrange $sizes 1 end] {
    lassign $item net size
    set shortest 0
    for {set k 1} {$k < $count} {incr k} {
      if {[lindex $lengths $k] < [lindex $lengths $shortest]} {
        set shortest $k
      }
    }
    lset chains $shortest [concat [lindex $chains $shortest] [list [dict get $groups $net]]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + $size}]
  }

  # Wiring, with a lockup latch between clock nets
  set lockup [[ord::get_db] findMaster $lockup_master]
  if {$lockup eq "NULL"} {
    error "scan: no master $lockup_master"
  }
  set repeater_master [[ord::get_db] findMaster $scan::repeater_master]
  if {$repeater_master eq "NULL"} {
    error "scan: no master $scan::repeater_master"
  }
  set file [open $chain_file w]
  puts $file "# Scan chains in shift order, written by flow/scan.tcl: one element a line,"
  puts $file "# 'flop NAME' or 'lockup NAME'; a chain's first flop takes its scan input."
  set lockups 0
  for {set k 0} {$k < $count} {incr k} {
    set order [list [lindex $ends $k]]
    foreach group [lindex $chains $k] {
      lappend order {*}[out_and_back $group]
    }
    lappend order [lindex $ends [expr {$count + $k}]]

    # The head takes the scan input on SCD as it does on D
    set head [lindex $ends $k]
    set head_scd [$head findITerm SCD]
    $head_scd disconnect
    $head_scd connect [[$head findITerm D] getNet]

    puts $file "chain [lindex $heads $k]"
    puts $file "flop [[lindex $order 0] getName]"
    set flops 1
    set chain_lockups 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [lindex $order [expr {$i - 1}]]
      set to   [lindex $order $i]
      set from_q [$from findITerm Q]
      if {$from_q eq "NULL"} {
        error "scan: [$from getName] has no Q"
      }
      set net [$from_q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$from getId]"]
        $from_q connect $net
      }
      set from_clock [clock_net $from]
      if {$from_clock ne [clock_net $to]} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
        set latch_out [odb::dbNet_create $block "scan_lockup_q_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect $from_clock
        [$latch findITerm Q] connect $latch_out
        # The latch sits at the first flop, on that flop's clock leaf, and a
        # buffer halfway to the next flop drives the jump between clock
        # groups. Placed halfway itself, a latch was the worst clock pin of
        # the lane (235.62 ps at tt on scan_lockup_7/GATE_N in run record
        # 13); placed at the first flop without the buffer, it drove 400 um
        # of wire at a slew of 2.73 ns at ss (run record 12).
        lassign [$from getLocation] fx fy
        lassign [$to getLocation] tx ty
        $latch setLocation $fx $fy
        $latch setPlacementStatus PLACED
        set repeater [odb::dbInst_create $block $repeater_master "scan_lockup_buf_$lockups"]
        set repeater_out [odb::dbNet_create $block "scan_lockup_d_$lockups"]
        [$repeater findITerm A] connect $latch_out
        [$repeater findITerm X] connect $repeater_out
        $repeater setLocation [expr {($fx + $tx) / 2}] [expr {($fy + $ty) / 2}]
        $repeater setPlacementStatus PLACED
        set latch_out $repeater_out
        puts $file "lockup [$latch getName]"
        set net $latch_out
        incr lockups
        incr chain_lockups
      }
      set scd [$to findITerm SCD]
      $scd disconnect
      $scd connect $net
      if {[[$to findITerm SCE] getNet] eq "NULL"} {
        error "scan: [$to getName] has no scan enable"
      }
      puts $file "flop [$to getName]"
      incr flops
    }
    puts [format "scan: chain %d from %s: %d flops, %d lockup latches" \
      $k [lindex $heads $k] $flops $chain_lockups]
  }
  close $file
  puts "scan: $lockups lockup latches in all, chains in $chain_file"
}

# Heads and tails by the registers' names in the RTL, chain by chain; %d in
# a pattern stands for the chain's number
proc scan::ends_by_name {head_pattern tail_pattern count} {
  set insts [[ord::get_db_block] getInsts]
  set ends {}
  foreach pattern [list $head_pattern $tail_pattern] {
    set names {}
    for {set k 0} {$k < $count} {incr k} {
      set glob [string map [list %d $k] $pattern]
      set found {}
      foreach inst $insts {
        # The database keeps the netlist's escapes (scan_in_q\[0\]...)
        if {[string match $glob [string map {\\ ""} [$inst getName]]]} {
          lappend found [$inst getName]
        }
      }
      if {[llength $found] != 1} {
        error "scan: $glob matches [llength $found] instances"
      }
      lappend names [lindex $found 0]
    }
    lappend ends $names
  }
  return $ends
}
