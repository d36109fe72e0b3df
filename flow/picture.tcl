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

# The display controls of the GUI are not read in batch mode, so each
# setting goes with the image command.
save_image -width 900 \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $results/4_place.png
