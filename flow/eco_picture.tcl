# =============================================================================
# eco_picture.tcl : outlines of the ECO'd top's cells, for its picture
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [stage_file final.odb]

# The delta's cells, the ECO's buffers and the new registers, by the names
# that the ECO stage gives them. The viewer's highlights do not reach its
# saved images, so flow/eco_picture.py draws the picture from this list.
set pattern {^(eco_cell_[0-9]+|eco_buffer_[0-9]+|u_regfile/sat_count.*)$}
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]
set box [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp $pattern [$inst getName]]} {
    set kind eco
    incr marked
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $handle
if {!$marked} {
  error "eco_picture: no ECO cell in [stage_file final.odb]"
}
puts "eco_picture: $marked ECO cells in $::env(PICTURE_BOXES)"
