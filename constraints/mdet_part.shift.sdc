# ============================================================================
# mdet_part.shift.sdc : partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
# The top drives scan_clk onto the partition's clock port in this mode.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains shift with MBIST idle.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_run]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]

# The driving cell is left out when the partition's timing views are written.
if {![info exists ::partition_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports at half the test clock period
# ----------------------------------------------------------------------------
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -min 0    $data_inputs
set_input_delay  {*}$outside -max 5000 $data_inputs
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 5000 [all_outputs]
