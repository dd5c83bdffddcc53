read_db $::env(RESULTS_DIR)/3_place.odb
set ::top_image $::env(TOP_BUILD)/bauxite_iq_place.png

# cells, banks and the M8 and M9 mesh
gui::show {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/*" visible true
  save_image -resolution 0.12 $::top_image
} false
