# =============================================================================
# flat_load.tcl : both levels linked flat, one corner and mode
# =============================================================================

set sram      sky130_sram_2kbyte_1rw1r_32x512_8
set lanes     {u_lane0 u_lane1 u_lane2 u_lane3}
set kit       $::env(PDK_ROOT)/sky130A/libs.ref
set root      [file normalize [file join [file dirname [info script]] ..]]
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set lane_out  $::env(LANE_OUT)
set top_out   $::env(TOP_OUT)
set report    $::env(FLAT_REPORT)

# Loaded drivers that may go without parasitics
set unannotated_max 10
if {[info exists ::env(UNANNOTATED_MAX)]} {
  set unannotated_max $::env(UNANNOTATED_MAX)
}

# One line to the report file and to the log
proc note {line} {
  puts $::report_file $line
  puts $line
}

# A command's error flag, result and printed text, which the log keeps too
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  return [list $failed $result $said]
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
# Sign-off names its parasitics after the kit's corner
switch $corner {
  slow    { set pvt ss_100C_1v60 }
  fast    { set pvt ff_n40C_1v95 }
  typical { set pvt tt_025C_1v80 }
  default { error "corner $corner is not slow, fast or typical" }
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

set libraries [list \
  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib \
  $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
set lane_netlist $lane_out/layout/final.v
set top_netlist  $top_out/layout/final.v
set lane_spef    $lane_out/parasitics/$pvt.spef
set top_spef     $top_out/parasitics/$pvt.spef
set sdc          $root/constraints/alder_cce_$mode.sdc

foreach file [concat $libraries $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing or empty: $file"
  }
}

file mkdir [file dirname $report]
set report_file [open $report w]
note "mode        $mode"
note "corner      $corner ($pvt)"
note "lane        $lane_netlist"
note "            $lane_spef"
note "top         $top_netlist"
note "            $top_spef"
note "constraints $sdc"
foreach level [list $lane_out $top_out] {
  if {[file exists $level/parasitics/estimated]} {
    note "estimated   $level/parasitics, development data only"
  }
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
lassign [captured link_design -no_black_boxes alder_cce] failed linked said
if {$failed || !$linked || ![sta::network_is_linked]} {
  error "link: [lindex [split [string trim "$said\n$linked"] \n] 0]"
}

foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "alder_lane"} {
    error "$lane is no instance of alder_lane"
  }
}
set macros [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $macros] != 8} {
  error "[llength $macros] instances of $sram, not 8"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The path divider stays '/' even where a file declares '|'. A flat layout
# keeps slashes inside names, which the Verilog reader stores escaped, and
# the SPEF reader escapes them alike only while '/' is the divider.
proc read_parasitics {} {
  read_one_spef {} $::top_spef
  foreach lane $::lanes {
    read_one_spef [list -path $lane] $::lane_spef
  }
}

# Every warning of the reader is a name that the netlist lacks
proc read_one_spef {options file} {
  set command [concat read_spef $options [list $file]]
  lassign [captured {*}$command] failed message said
  if {$failed} {
    error "$command: $message"
  }
  set warnings [regexp -all -line {^Warning} $said]
  if {$warnings} {
    error "$command: $warnings warnings, the first: [lindex [split $said \n] 0]"
  }
}

# Drivers without parasitics, counting only those whose net has a load. Tie
# cells and spare outputs (Q_N) have no net in the layout and are skipped.
# Partly annotated drivers all count.
proc loaded_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set said [sta::redirect_string_end]
  set section ""
  foreach line [split $said \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      set counted($section) $count
      set named($section) {}
    } elseif {$section ne "" && [string trim $line] ne ""} {
      lappend named($section) [string trim $line]
    }
  }
  foreach section {unannotated {partially unannotated}} {
    if {![info exists counted($section)] || [llength $named($section)] != $counted($section)} {
      error "report_parasitic_annotation gave no list of $section drivers"
    }
  }

  set loaded $named(partially unannotated)
  foreach name $named(unannotated) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation named $name, which is no pin"
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && ![$other is_hierarchical] && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  return $loaded
}

read_parasitics

set unannotated [loaded_unannotated]
note "unannotated [llength $unannotated] loaded drivers (at most $unannotated_max)"
foreach name [lrange $unannotated 0 19] {
  note "            $name"
}
if {[llength $unannotated] > $unannotated_max} {
  error "[llength $unannotated] loaded drivers have no parasitics"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The timer counts the SRAMs' clock pins among the registers, for their
# setup and hold checks
proc on_macro {pin} {
  expr {[get_property [$pin instance] ref_name] eq $::sram}
}

# Port budgets count from the mean arrival at the registers. Sign-off of the
# top sees the lanes and SRAMs as macros and so takes the top's own
# flip-flops alone. The flat load does the same by hiding the other clock
# pins from that search while the SDC is read.
rename ::sta::find_register_clk_pins ::sta::flat_register_clk_pins
proc ::sta::find_register_clk_pins {args} {
  set top [sta::top_instance]
  set pins {}
  foreach pin [flat_register_clk_pins {*}$args] {
    if {[[$pin instance] parent] eq $top && ![on_macro $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set ::clock_tree_built 1
set here [pwd]
cd $root
set failed [catch {uplevel #0 [list source $sdc]} message]
set where $::errorInfo
cd $here
rename ::sta::find_register_clk_pins {}
rename ::sta::flat_register_clk_pins ::sta::find_register_clk_pins
if {$failed} {
  set line ?
  regexp {\(file "([^"]*)" line (\d+)\)} $where -> sdc line
  error "$sdc:$line: $message"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach name [array names ::clock_arrival::chosen] {
  note "port delays from [lindex [split $name ,] 1]"
}

# The SDC asked for arrivals, after which the timer keeps each net's reduced
# model. Reading the parasitics again brings in the loads that it set.
read_parasitics
