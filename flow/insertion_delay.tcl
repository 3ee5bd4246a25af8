# =============================================================================
# insertion_delay.tcl : flat clock arrival at flip-flops and macros
# =============================================================================

# Late arrival of the rising clock edge, in ns, with the SDC's derates. Empty
# where no clock arrives.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# The instance right under the top that holds a pin
proc enclosing {pin} {
  set top  [sta::top_instance]
  set inst [$pin instance]
  while {[$inst parent] ne $top} {
    set inst [$inst parent]
  }
  return [get_full_name $inst]
}

# One row of the result: name, kind, count, min, mean, max
proc group {name kind times} {
  set count [llength $times]
  if {$count} {
    set sum [tcl::mathop::+ {*}$times]
    set row [list $name $kind $count \
      [format %.3f [tcl::mathfunc::min {*}$times]] \
      [format %.3f [expr {$sum / $count}]] \
      [format %.3f [tcl::mathfunc::max {*}$times]]]
  } else {
    set row [list $name $kind 0 - - -]
  }
  puts $::result_file "group\t[join $row \t]"
  note [format "%-34s %-6s %7s %8s %8s %8s" {*}$row]
}

if {[catch {
  source [file join [file dirname [info script]] flat_load.tcl]
  set result_file [open $::env(FLAT_RESULT) w]

  note ""
  note [format "%-34s %-6s %7s %8s %8s %8s" "clock pins" kind count min mean max]

  # ---------------------------------------------------------------------------
  # Lane clock inputs
  # ---------------------------------------------------------------------------
  # A hierarchical pin has no timing node, so a lane's input is read at the
  # cells that its clk port drives, the lane's own wire included.
  foreach lane $lanes {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $lane/clk]] {
      if {[$pin is_hierarchical] || ![$pin is_load]} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        error "no clock arrives at [get_full_name $pin]"
      }
      lappend times $time
    }
    group $lane/clk input $times
  }

  # ---------------------------------------------------------------------------
  # Macro clock pins
  # ---------------------------------------------------------------------------
  foreach macro $macros {
    set times {}
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet -of_objects $macro -filter "name == $name"]
      if {[llength $pin] != 1} {
        error "[get_full_name $macro] has no pin $name"
      }
      set time [arrival $pin]
      if {$time eq ""} {
        error "no clock arrives at [get_full_name $pin]"
      }
      lappend times $time
    }
    group "[get_full_name $macro] clk0 clk1" macro $times
  }

  # ---------------------------------------------------------------------------
  # Flip-flops
  # ---------------------------------------------------------------------------
  set owners [concat top $lanes]
  foreach owner $owners {
    set flops($owner) {}
  }
  set unclocked {}
  set latest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[on_macro $pin]} {
      continue
    }
    set owner [enclosing $pin]
    if {$owner ni $lanes} {
      set owner top
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend flops($owner) $time
    lappend latest [list $time [get_full_name $pin]]
  }
  foreach owner $owners {
    group "$owner flip-flops" flop $flops($owner)
  }
  puts $result_file "unclocked\t[llength $unclocked]"
  note "unclocked   [llength $unclocked] flip-flops"
  foreach name [lrange $unclocked 0 19] {
    note "            $name"
  }

  note ""
  note "latest flip-flops"
  foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 19] {
    note [format "  %8.3f  %s" {*}$entry]
  }

  puts $result_file "done\t1"
  close $result_file
  close $report_file
} message]} {
  puts "FLAT ERROR: $message"
  exit 1
}
