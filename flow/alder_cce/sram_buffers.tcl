# =============================================================================
# sram_buffers.tcl : a buffer beside each SRAM read-port data output
# =============================================================================
# Sourced by the clock-tree stage (flow/cts.tcl, CTS_PRE_TCL) on the placed
# top, ahead of the tree and its legalization. Each bank's dout1 pins drive
# the crossbar's read multiplexers across the gap between the banks, and the
# pins' Liberty limit is 27.56 fF: in run record 12 sign-off read up to
# 35.43 fF on them at every corner, where design repair had left no miss in
# the flow's own estimate. A buffer placed at the pin takes the net's loads,
# so that each pin drives one short wire. The pins are found by query. The
# buffers are kept out of later repair, which removed all of them for setup
# in a first run.

set sram_buffer_cell sky130_fd_sc_hd__buf_8
set count 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    if {![string match {dout1*} [get_property $pin lib_pin_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {!$ok} {
      error "sram buffers: [get_full_name $pin] has no shape"
    }
    regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _ stem
    set name sram_buf_$stem
    insert_buffer -buffer_cell $sram_buffer_cell -net $net -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    set driver [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    if {![string match *$name* [get_full_name $driver]]} {
      error "sram buffers: no buffer inserted at [get_full_name $pin]"
    }
    set_dont_touch $driver
    incr count
  }
}
if {$count == 0} {
  error "sram buffers: no SRAM dout1 pin found"
}
puts "sram buffers: $count buffers at SRAM dout1 pins"
