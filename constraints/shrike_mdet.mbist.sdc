# ============================================================================
# shrike_mdet.mbist.sdc : top constraints, MBIST mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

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
# The clock muxes take clk and ring_clk, scan shift is off and MBIST runs at
# core speed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# The test clock is stopped outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Received vectors (west)
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set rxv_inputs [get_ports {rxv_valid rxv_data[*] rxv_last}]
set_input_delay  {*}$core -min 0   $rxv_inputs
set_input_delay  {*}$core -max 250 $rxv_inputs
set_output_delay {*}$core -min 0   [get_ports rxv_ready]
set_output_delay {*}$core -max 250 [get_ports rxv_ready]

# ----------------------------------------------------------------------------
# Channel estimates (west)
# ----------------------------------------------------------------------------
set chest_inputs [get_ports {chest_valid chest_data[*] chest_rb[*] chest_beat[*]}]
set_input_delay  {*}$core -min 0   $chest_inputs
set_input_delay  {*}$core -max 280 $chest_inputs
set_output_delay {*}$core -min 0   [get_ports chest_ready]
set_output_delay {*}$core -max 280 [get_ports chest_ready]

# ----------------------------------------------------------------------------
# Soft bits (east)
# ----------------------------------------------------------------------------
set llr_outputs [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$core -min 0   $llr_outputs
set_output_delay {*}$core -max 355 $llr_outputs

# ----------------------------------------------------------------------------
# Test status (south)
# ----------------------------------------------------------------------------
# Outside scan shift these pins are static for the tester, which reads the
# MBIST result long after it settles, so they leave nearly the whole core
# period to the block.
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay  {*}$core -min 0  $test_inputs
set_input_delay  {*}$core -max 50 $test_inputs
set_output_delay {*}$core -min 0  $test_outputs
set_output_delay {*}$core -max 50 $test_outputs

# ----------------------------------------------------------------------------
# Register ring (south)
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay  {*}$ring -min 0    $ring_inputs
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_output_delay {*}$ring -min 0    [get_ports ring_so]
set_output_delay {*}$ring -max 5000 [get_ports ring_so]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously, into their two-flop synchronizers and
# straight onto the ready outputs, and release through the synchronizers. The
# assertion is bounded by two core periods, which covers the wire from the
# south pins to the west edge, and has no hold relation.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1418 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# Configuration and status cross as held data behind a toggle that passes a
# two-flop synchronizer. The data is stable for two cycles of the receiving
# clock before it is taken, so its path is bounded by one core period and has
# no hold relation.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Status words and the acknowledge toggle cross back into the ring domain in
# the same way, under the same bound.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
