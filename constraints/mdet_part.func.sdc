# ============================================================================
# mdet_part.func.sdc : partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# MBIST runs only in its own mode, so the memory ports take their functional paths.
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
# Interface to the top
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -min 0   $data_inputs
set_input_delay  {*}$outside -max 250 $data_inputs
set_output_delay {*}$outside -min 0   [all_outputs]
set_output_delay {*}$outside -max 250 [all_outputs]
