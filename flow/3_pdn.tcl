# ============================================================================
# 3_pdn.tcl : power grid
# ============================================================================

set previous_stage 2_scan_swap
source flow/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid of the level
# ----------------------------------------------------------------------------
source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Pins that must clear the straps of the grid
if {[file exists flow/$level/pins.tcl]} { source flow/$level/pins.tcl }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/3_pdn.odb
write_def $results/3_pdn.def
