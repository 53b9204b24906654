# ROUTED LEVEL
# Cells, macros and the signal routing of a finished level, with the supply grid left out
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $::env(WIDTH) $::env(PNG)
