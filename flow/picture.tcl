# ============================================================================
# picture.tcl : image of a placed or routed level
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
source flow/settings.tcl
source flow/$level/settings.tcl

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach name $MACRO_NAMES { read_lef $PLATFORM_DIR/lef/$name.lef }
foreach lef $BLOCK_LEFS { read_lef $lef }
read_def $results/$stage.def

# The display controls of the GUI are not read in batch mode, so each
# setting goes with the image command. A routed level shows its signal wires.
set layers [expr {$stage eq "final" ? "true" : "false"}]
save_image -width 900 \
    -display_option [list Layers/* $layers] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $results/$stage.png
