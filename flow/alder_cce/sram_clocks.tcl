# =============================================================================
# sram_clocks.tcl : each SRAM clock pin on a buffer of its own, fed beside a
# leaf of the register tree
# =============================================================================
# Sourced twice by the clock-tree stage (flow/cts.tcl): before the tree is
# built (CTS_PRE_TCL) it takes the SRAM clock pins off the clock net, and
# once the tree is built (CTS_POST_TREE_TCL) it gives each pin its buffer.
#
# Left on the clock net, the 16 bank clock pins went to a macro tree of the
# tree builder's own, whose four leaves each drove pins up to 1,200 um apart
# (run record 20: bank 1's and bank 3's clk0 on one leaf, 600 um each way
# from its buffer, over bank 2 on met5). Such a wire ends on a pin of
# 0.0069 pF with an input gate area of 0.06 um2 in the run-time LEF, so the
# route stage's antenna repair hung 105 diodes on that leaf and the antenna
# ECO 66 more. They slowed bank 1's and bank 3's clk0 over the 1.0 ns slew
# limit and moved bank 1's clock late enough to fail hold from its write
# data. Buffers placed at the pins before the tree did not help: the builder
# took their inputs as macro sinks and again strung each leaf across four
# banks (trial in run record 21).
#
# So the pins are off the clock net while the tree is built, and afterwards
# each gets a clock buffer beside it whose input joins the input net of the
# register tree's nearest leaf buffer. The pin buffer stands in a leaf's
# place, so the bank is clocked about when that leaf's registers are, and
# the long wires are the leaf level's, which end on a standard cell.

set sram_clock_cell sky130_fd_sc_hd__clkbuf_4

if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sram clocks: [$inst getName]/$name is missing or unconnected"
      }
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  if {[llength $::sram_clock_pins] != 16} {
    error "sram clocks: [llength $::sram_clock_pins] SRAM clock pins, expected 16"
  }
  puts "sram clocks: [llength $::sram_clock_pins] SRAM clock pins off the clock net"
  return
}

# Leaf buffers of the register tree: clock buffers whose output drives only
# registers, at least two of them (the builder's dummy loads drive nothing)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_clock_cell]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set registers 0
  set other 0
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match sky130_fd_sc_hd__*df* [[$sink getMaster] getName]]} {
      incr registers
    } else {
      incr other
    }
  }
  if {$registers >= 2 && $other == 0} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "sram clocks: no leaf buffer of the register tree found"
}

set count 0
foreach item $::sram_clock_pins {
  lassign $item iterm old_net
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ stem
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$stem]
  set out [odb::dbNet_create $block sram_clknet_$stem]
  $out setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $out
  $iterm connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram clocks: %s/%s on %s, %.0f um from leaf %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [$best getName]]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  incr count
}
puts "sram clocks: $count pin buffers beside register tree leaves"
unset ::sram_clock_pins
