# =============================================================================
# image.tcl : layout picture of a placed database
# =============================================================================
read_db $::env(IN_DB)

# Standard cells are drawn only at this width or more, so the picture is
# reduced afterwards.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
