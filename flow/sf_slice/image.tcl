# sf_slice placed layout picture

read_db $::env(SLICE_DIR)/4_place.odb

# Show cells, SRAMs, pins and the M6 stripes kept for the top, without the supply straps over them.
# The GUI is opened offscreen for this alone.
set image $::env(SLICE_DIR)/place.png
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -width 800 $image
" false
