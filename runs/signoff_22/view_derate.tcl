# =============================================================================
# view_derate.tcl : the lane's hold requirement at ring_in_kind[0], with and
# without the SDC's 5% derates, beside the hold arc that write_timing_model
# writes from each. A probe of run record 22, section 2, not a check.
#   CORNER=fast|typical BUILD=<build folder> sta -no_splash -exit view_derate.tcl
# =============================================================================
set lib [dict get {fast ff_n40C_1v95 typical tt_025C_1v80} $::env(CORNER)]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib.lib
read_verilog $::env(BUILD)/alder_lane/final.v
link_design alder_lane
read_sdc [file join [file dirname [info script]] .. .. constraints alder_lane_func.sdc]
read_spef $::env(BUILD)/alder_lane/final_$::env(CORNER).spef
set_propagated_clock [all_clocks]
set_input_delay -clock clk -min 0 [get_ports ring_in_kind[0]]
set model [file join [pwd] view_derate_model.lib]

proc arc {model} {
  set text [read [set file [open $model]]]
  close $file
  regexp {pin\("ring_in_kind\[0\]"\).*?hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $text -> value
  return $value
}

foreach {name early late} {derated 0.95 1.05 plain 1.0 1.0} {
  set_timing_derate -early $early
  set_timing_derate -late $late
  set path [lindex [find_timing_paths -path_delay min -from [get_ports ring_in_kind[0]]] 0]
  set slack [get_property $path slack]
  write_timing_model -library_name $name $model
  puts [format "%-8s %s: hold slack with 0 ns input delay %.4f ns, model hold arc %s ns" \
    $name $lib $slack [arc $model]]
}
file delete $model
