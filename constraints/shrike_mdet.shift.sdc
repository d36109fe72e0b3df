# ============================================================================
# shrike_mdet.shift.sdc : top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
# Both clock muxes put scan_clk onto the core and ring clock nets.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The delay-buffer macros have a typical view only, so they take 10% either way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test clock on every clock net, chains enabled, MBIST off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports at half the test clock period
# ----------------------------------------------------------------------------
set test [at_mean_arrival scan_clk]

set timed_inputs [get_ports {
    rst_n rxv_valid rxv_data[*] rxv_last
    chest_valid chest_data[*] chest_rb[*] chest_beat[*]
    ring_rst_n ring_si ring_shift ring_update
    scan_in[*]
}]
set_input_delay  {*}$test -min 0    $timed_inputs
set_input_delay  {*}$test -max 5000 $timed_inputs
set_output_delay {*}$test -min 0    [all_outputs]
set_output_delay {*}$test -max 5000 [all_outputs]
