# =============================================================================
# picture.tcl : routed layout picture of a level's final database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [stage_file final.odb]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
