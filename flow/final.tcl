# =============================================================================
# final.tcl : final database, DEF and netlist of a level
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

# The ECO stage's database, or another stage's where FINAL_SOURCE names it
set source eco
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set source $::env(FINAL_SOURCE)
}
if {$source ni {route eco}} {
  error "FINAL_SOURCE is $source, not route or eco"
}
puts "final: from the $source stage"
if {[lsearch -exact $::env(CORNERS) typical] < 0} {
  set ::env(CORNERS) [concat $::env(CORNERS) typical]
}
read_stage $source

# A net named like an instance makes SPEF ambiguous: a node "name:index" is
# read as a pin of the instance, and OpenSTA dropped the nodes of every
# split clock leaf (STA-1652) in the route and ECO extractions, where the
# split buffer and its output net share a name. Such nets are renamed.
proc rename_shadowed_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "cannot rename net $name: $new exists"
    }
    $net rename $new
    incr renamed
  }
  puts "final: $renamed nets named like an instance renamed"
}
rename_shadowed_nets

# Cells kept out of repair lose that mark, and every cell joins the supply
# nets: global_connect left the supply pins of the top's SRAM buffers, which
# were marked, unconnected (1,024 pins in the first sign-off run of record 13)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  error "final: $open_supply supply pins on no net"
}
write_db [stage_file final.odb]

# The GDS merge reads the DEF from the flow's results folder
write_def $::env(RESULTS_DIR)/6_final.def

# Hand-off netlist without fill, taps or other cells that have no function
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [stage_file final.v]

# Parasitics of the final database at each corner, with the renamed nets,
# for the lane's views and the hand-off
extract_corners final
file copy -force [stage_file final_slow.spef] [stage_file final.spef]
