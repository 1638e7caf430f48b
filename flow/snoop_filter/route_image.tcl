# snoop_filter routed layout pictures

read_db $::env(TOP_DIR)/6_final.odb

# Show the routed wires, slices, SRAMs and pins, without fill, supply straps or the cells' own shapes.
# The GUI is opened offscreen for this alone.
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 1200 $::env(TOP_DIR)/route.png
  save_image -width 520 $::env(TOP_DIR)/route_small.png
" false
