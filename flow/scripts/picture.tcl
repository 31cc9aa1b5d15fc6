# ==============================================================================
# picture.tcl : small layout picture for the README
# ==============================================================================

read_db $::env(PICTURE_ODB)
save_image -width 640 $::env(PICTURE_PNG)
