# ============================================================================
# picture.tcl : image of a placed level
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/settings.tcl
source flow/$level/settings.tcl

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach name $MACRO_NAMES { read_lef $PLATFORM_DIR/lef/$name.lef }
foreach lef $BLOCK_LEFS { read_lef $lef }
read_def $results/4_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $results/4_place.png
