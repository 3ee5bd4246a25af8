# =============================================================================
# sram_buffers.tcl : a buffer beside each SRAM read-port data output
# =============================================================================
# Sourced by the clock-tree stage (flow/cts.tcl, CTS_PRE_TCL) on the placed
# top, ahead of the tree and its legalization. Each bank's dout1 pins drive
# the crossbar's read multiplexers across the gap between the banks, and the
# pins' Liberty limit is 27.56 fF: in run record 12 sign-off read up to
# 35.43 fF on them at every corner, where design repair had left no miss in
# the flow's own estimate. A buffer placed at the pin takes the net's loads,
# so that each pin drives one short wire. The pins are found by query.

set sram_buffer_cell sky130_fd_sc_hd__buf_8
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {dout1*} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "sram buffers: [$inst getName]/$pin has no shape"
    }
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ stem
    insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins $loads] -location [list [um $x] [um $y]] \
      -buffer_name sram_buf_$stem -net_name sram_buf_${stem}_net
    incr count
  }
}
if {$count == 0} {
  error "sram buffers: no SRAM dout1 pin found"
}
puts "sram buffers: $count buffers at SRAM dout1 pins"
