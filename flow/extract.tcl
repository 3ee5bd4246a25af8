# =============================================================================
# extract.tcl : parasitics at each corner with the kit's rule sets
# =============================================================================

# The kit's rule sets by corner, and the cut resistances of the kit's
# technology LEF, which the flow platform's own LEF leaves out. With the
# platform's single rule set, the routed lane read setup 0.19 ns better than
# sign-off did (run record 12).
set extraction_rules [dict create slow max fast min typical nom]
set cut_resistance   [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]

# Writes STEM_CORNER.spef for each corner of the session and reads them
proc extract_corners {stem} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  foreach corner $::env(CORNERS) {
    set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
      rules.openrcx.sky130A.[dict get $::extraction_rules $corner].calibre]
    if {![file readable $rules]} {
      error "extract: no rule set $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef [stage_file ${stem}_$corner.spef]
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [stage_file ${stem}_$corner.spef]
  }
}
