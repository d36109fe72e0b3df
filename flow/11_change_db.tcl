# ============================================================================
# 11_change_db.tcl : database of the changed top from its DEF
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/settings.tcl
source flow/$level/settings.tcl

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach name $MACRO_NAMES { read_lef $PLATFORM_DIR/lef/$name.lef }
foreach lef $BLOCK_LEFS { read_lef $lef }
read_def $results/7_eco.def

write_db $results/7_eco.odb
