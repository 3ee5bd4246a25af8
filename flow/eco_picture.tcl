# =============================================================================
# eco_picture.tcl : layout pictures with the functional ECO's cells marked
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [stage_file final.odb]
set ::env(QT_QPA_PLATFORM) offscreen

# The delta's cells, its buffers and the new registers, by the names that
# the ECO stage gives them
set pattern {^(eco_cell_[0-9]+|eco_buffer_[0-9]+|u_regfile/sat_count.*)$}
select -type Inst -name $pattern -highlight 0

# Their extent, with a margin of a fifth on each side
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {!$found} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr found
}
if {!$found} {
  error "eco_picture: no ECO cell in [stage_file final.odb]"
}
set margin [expr {max($x1 - $x0, $y1 - $y0) / 5}]
set area [list [um [expr {$x0 - $margin}]] [um [expr {$y0 - $margin}]] \
  [um [expr {$x1 + $margin}]] [um [expr {$y1 + $margin}]]]
puts [format "eco_picture: %d cells within %.1f x %.1f um" $found [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]

save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
save_image -width $::env(PICTURE_WIDTH) -area $area -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_AREA_FILE)
