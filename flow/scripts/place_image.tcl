# Placement picture

read_db $::env(SRF_ODB)
set die [[ord::get_db_block] getDieArea]

# Show the cell density in 2 um squares, with the macros and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild

# Save the whole die at a fixed width
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(SRF_IMAGE_WIDTH) $::env(SRF_IMAGE)
exit
