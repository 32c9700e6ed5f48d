# ============================================================================
# hfe_bank.func.sdc : bank partition constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clock clk
# ============================================================================
set clock_period 888.9

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# Scan shift is off, so every scan flop takes D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Every output of a lower bank crosses up to about 150 um of the row-free
# channel before the top can buffer it, about 30 fF of M4 and M5, so the
# bank sizes its output drivers for that load.
set_load 30 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the bank's registers. The top
# launches requests from the dispatcher in its north band, over at most
# 300 um, and captures results in the lane merge of its east strip, over at
# most 350 um, so outputs leave the top more of the period than inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_share  0.55
set output_share 0.60
set input_max    [expr {$input_share  * $clock_period}]
set output_max   [expr {$output_share * $clock_period}]

# ----------------------------------------------------------------------------
# Request bus
# ----------------------------------------------------------------------------
set request_inputs [get_ports {req_valid req_hash req_tag req_feature req_time req_ticks}]

set_input_delay  {*}$outside -max $input_max  $request_inputs
set_input_delay  {*}$outside -min 0           $request_inputs
set_output_delay {*}$outside -max $output_max [get_ports req_dequeue]
set_output_delay {*}$outside -min 0           [get_ports req_dequeue]

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------
set result_outputs [get_ports {res_valid res_data res_tag res_lane}]

set_input_delay  {*}$outside -max $input_max  [get_ports res_ready]
set_input_delay  {*}$outside -min 0           [get_ports res_ready]
set_output_delay {*}$outside -max $output_max $result_outputs
set_output_delay {*}$outside -min 0           $result_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_valid reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_rvalid reg_rdata}]

set_input_delay  {*}$outside -max $input_max  $register_inputs
set_input_delay  {*}$outside -min 0           $register_inputs
set_output_delay {*}$outside -max $output_max $register_outputs
set_output_delay {*}$outside -min 0           $register_outputs

# ----------------------------------------------------------------------------
# Resets, epoch shift and memory BIST
# ----------------------------------------------------------------------------
# The resets arrive synchronized and registered in the top, so they are
# ordinary synchronous inputs.
set control_inputs  [get_ports {rst_n cfg_rst_n epoch_shift bist_run}]
set control_outputs [get_ports {bist_done bist_fail}]

set_input_delay  {*}$outside -max $input_max  $control_inputs
set_input_delay  {*}$outside -min 0           $control_inputs
set_output_delay {*}$outside -max $output_max $control_outputs
set_output_delay {*}$outside -min 0           $control_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out]
set_output_delay {*}$outside -min 0           [get_ports scan_out]
