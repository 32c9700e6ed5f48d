# ============================================================================
# hfe_top.shift.sdc : scan shift mode constraints for hfe_top
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock mux passes clk to the configuration domain.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take SI and clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so its arcs and checks
# carry 10% each way in place of the 5% of characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# every port at 40% of the shift period
set shift_inputs  [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay  {*}$scan_outside -max 2000 $shift_inputs
set_input_delay  {*}$scan_outside -min 0    $shift_inputs
set_output_delay {*}$scan_outside -max 2000 $shift_outputs
set_output_delay {*}$scan_outside -min 0    $shift_outputs
