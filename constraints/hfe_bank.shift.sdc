# ============================================================================
# hfe_bank.shift.sdc : bank partition constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clock scan_clk
# ============================================================================
set clock_period 5000

create_clock -name scan_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so its arcs and checks carry
# 10% each way in place of the 5% of characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================
# Scan shift: every scan flop takes SI, and every clock gate passes the
# clock through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Outputs of a lower bank cross up to about 150 um of the row-free channel
# (about 30 fF), as in the functional mode.
set_load 30 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Chain k leaves the bank for the next bank's chain k, so 40% of the shift
# period outside is far more than the channel between banks needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set port_share 0.40
set port_max   [expr {$port_share * $clock_period}]

set_input_delay  {*}$outside -max $port_max [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0         [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min 0         [all_outputs]
