# ============================================================================
# 8_final.tcl : final database, DEF, netlist and extracted timing
# ============================================================================

set previous_stage 7_eco
source flow/load_corners.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
puts "Final: [check_antennas -report_file $results/reports/8_final_antennas.rpt] antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches, under
# names that take effect only once the stage has passed. A layout fault
# stops the extraction, and no final DEF is then left for sign-off.
set outputs {final.odb final.def final.v final.spef}
foreach name $outputs { file delete -force $results/$name }
write_db      $results/final.odb.part
write_def     $results/final.def.part
write_verilog $results/final.v.part

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, read for both corners. Sign-off
# extracts again with its own.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $results/final.spef.part
foreach scene {ss ff} { read_spef -corner $scene $results/final.spef.part }
report_stage 8_final
source flow/check_layout.tcl

foreach name $outputs { file rename -force $results/$name.part $results/$name }
