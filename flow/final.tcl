# =============================================================================
# final.tcl : final database, DEF and netlist of a level
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage eco
write_db [stage_file final.odb]

# The GDS merge reads the DEF from the flow's results folder
write_def $::env(RESULTS_DIR)/6_final.def

# Hand-off netlist without fill, taps or other cells that have no function
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [stage_file final.v]
