# =============================================================================
# abstract.tcl : abstract LEF and one corner's timing model of a block
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every model would get the slow
# clock-to-output.
set corner $::env(ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
# The view comes from the placed, clocked, routed or final database
set source $::env(ABSTRACT_STAGE)
if {$source ni {place cts route eco final}} {
  error "ABSTRACT_STAGE is $source, not place, cts, route, eco or final"
}
read_db [stage_file $source.odb]
if {$source ne "place"} {
  set ::clock_tree_built 1
}

# The model would count the SDC's port driver into every arc, and OpenSTA
# can't take a driving cell back, so the SDC is read without it.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {$source in {route eco final} && [file exists [stage_file ${source}_$corner.spef]]} {
  read_spef [stage_file ${source}_$corner.spef]
} elseif {$source in {route eco final}} {
  read_spef [stage_file $source.spef]
} else {
  estimate_parasitics -placement
}
set model [file join $::env(ABSTRACT_DIR) $::env(DESIGN_NAME)_$corner.lib]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model

# Before the block's clock tree is built its arcs are timed with ideal clocks,
# but the model's clock tree path is measured over the unbuffered clock nets
# (28 ns at ss), which the top would take off every output arc. It is set to
# zero until the tree exists.
if {$source eq "place"} {
  set file [open $model]
  set text [read $file]
  close $file
  set pattern {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  if {[regsub -all $pattern $text {\10.00000\20.00000\3} text] != 1} {
    error "no single clock tree path in $model"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------
# OpenROAD's abstract has no antenna figures, so every input that reaches a
# gate inside the block gets a gate area of 0.06 um2, below that of any
# cell input of the kit, and the top repairs its nets into the block. An
# input that reaches no gate (a reserved input the block does not read) has
# no gate oxide that the top's wire could charge and gets none: with 0.06
# the top's route stage put 36 diodes on the wire into the lane's reserved
# cmd_arg[3] and still left it over the ratio, with the diodes over the slew
# limit (run record 15). Each session writes the same LEF.
set gated {}
set ungated {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set gate 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"
          && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        set gate 1
        break
      }
    }
  }
  if {$gate} {
    dict set gated [$bterm getName] 1
  } else {
    lappend ungated [$bterm getName]
  }
}
set plain [file join $::env(ABSTRACT_DIR) $::env(DESIGN_NAME)_plain.lef]
write_abstract_lef -bloat_occupied_layers $plain
set source [open $plain]
set lef [open [file join $::env(ABSTRACT_DIR) $::env(DESIGN_NAME).lef] w]
set inputs 0
set pin ""
while {[gets $source line] >= 0} {
  puts $lef $line
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent] && [dict exists $gated $pin]} {
    puts $lef "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
close $source
close $lef
if {$inputs == 0 || $inputs != [dict size $gated]} {
  error "antenna gate area on $inputs inputs of $plain, [dict size $gated] reach a gate"
}
puts "abstract: inputs that reach no gate, without a gate area: [lsort $ungated]"
puts "abstract: antenna gate area on $inputs inputs"
