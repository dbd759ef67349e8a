# layout picture: partitions, standard cells, regions, pins, and the band's M5 and M6 straps
# the picture is drawn in a GUI session that the batch session opens and closes.

read_db $::env(HLU_TOP_ODB)

set drawing {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M3" visible false
  gui::set_display_controls "Layers/M4" visible false
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::fit
  save_image -resolution 0.25 $::env(HLU_TOP_IMAGE)
}
gui::show $drawing false
