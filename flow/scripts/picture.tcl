# ==============================================================================
# picture.tcl : small layout picture for the README
# ==============================================================================

# Signal and supply wiring hidden, so that macros and the clock tree read
read_db $::env(PICTURE_ODB)
save_image -width 900 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
