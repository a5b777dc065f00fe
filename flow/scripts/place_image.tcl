# Layout picture of the placed block, power grid hidden

read_db $::env(PLACE_IMAGE_ODB)
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 2400 $::env(PLACE_IMAGE_PNG)
" false
