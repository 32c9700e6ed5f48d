# ============================================================================
# hfe_top.func.sdc : functional mode constraints for hfe_top
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Configuration clock
# ----------------------------------------------------------------------------

# The divided clock is defined on the output of the clock mux gate, after the
# divider flop, so that the tree builder sees one clock on the pin and the
# divider's clock-to-output is part of its latency.
set cfg_clock_pin [get_pins -hierarchical *u_cfg_clock_mux*u_select/Y]
if {[llength $cfg_clock_pin] != 1} {
  error "hfe_top.func.sdc: expected one clock mux output, found [llength $cfg_clock_pin]"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 $cfg_clock_pin
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock mux selects the divider and scan is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk]

# stream input, west edge
set stream_in_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set stream_in_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -max 400 $stream_in_inputs
set_input_delay  {*}$core_outside -min 0   $stream_in_inputs
set_output_delay {*}$core_outside -max 400 $stream_in_outputs
set_output_delay {*}$core_outside -min 0   $stream_in_outputs

# result output, east edge
set stream_out_inputs  [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay  {*}$core_outside -max 445 $stream_out_inputs
set_input_delay  {*}$core_outside -min 0   $stream_out_inputs
set_output_delay {*}$core_outside -max 445 $stream_out_outputs
set_output_delay {*}$core_outside -min 0   $stream_out_outputs

# AXI4-Lite, from the master on the core clock
# The master transfers only at the clk edges that end a cycle with
# s_axil_aclken high, which are the rising cfg_clk edges. The slave registers
# the inputs at the next clk edge, so they have one core period. Its outputs
# leave cfg_clk registers and are sampled at the second clk edge after their
# launch, so they have two. An assertion in the top checks that they never
# change at the edge before a sampling edge.
set axil_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awvalid
  s_axil_wdata[*]  s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready
  s_axil_araddr[*] s_axil_arvalid
  s_axil_rready
}]
set axil_outputs [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bresp[*] s_axil_bvalid
  s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay  {*}$core_outside -max 710 $axil_inputs
set_input_delay  {*}$core_outside -min 0   $axil_inputs
set_output_delay {*}$core_outside -max 710 $axil_outputs
set_output_delay {*}$core_outside -min 0   $axil_outputs
set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk] -to $axil_outputs
set_multicycle_path 1 -hold  -end -from [get_clocks cfg_clk] -to $axil_outputs

set_output_delay {*}$core_outside -max 710 [get_ports s_axil_aclken]
set_output_delay {*}$core_outside -min 0   [get_ports s_axil_aclken]

# test ports at half the core period
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {tdo scan_out[*]}]
set_input_delay  {*}$core_outside -max 444.45 $test_inputs
set_input_delay  {*}$core_outside -min 0      $test_inputs
set_output_delay {*}$core_outside -max 444.45 $test_outputs
set_output_delay {*}$core_outside -min 0      $test_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and enters a two-stage synchronizer on clk.
# One core period bounds the wire to the first stage, and hold is not defined.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous at the pin and enters a two-stage synchronizer on
# clk. One core period bounds the wire to the first stage, and hold is not
# defined.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# tck comes from the tester at most at clk/16 and is oversampled by a
# two-stage synchronizer. One core period bounds the wire to the first stage,
# and hold is not defined.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports tck]
set_false_path -hold -from [get_ports tck]

# tms is stable for four core cycles around a rising tck and passes a
# two-stage synchronizer. One core period bounds the wire to the first stage,
# and hold is not defined.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports tms]
set_false_path -hold -from [get_ports tms]

# tdi is stable for four core cycles around a rising tck and passes a
# two-stage synchronizer. One core period bounds the wire to the first stage,
# and hold is not defined.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports tdi]
set_false_path -hold -from [get_ports tdi]

# ----------------------------------------------------------------------------
# Register port fields
# ----------------------------------------------------------------------------
# The banks load the request registers' write flag, address and data into
# their access registers at every edge and act on them only in the cycle
# after their reg_valid. The fields change only at the cfg_clk edge that
# toggles a request, and reg_valid rises at the earliest one core edge later,
# as it is registered from the toggle in hfe_reg_bridge; the banks' access
# registers therefore load fields launched at least two core edges before.
# The assertion on previous_fields in hfe_top checks in every bench run that
# the fields did not change at the edge that set reg_valid. Hold stays at
# the edge of launch.
set request_field_cells [get_cells {u_axil_slave.request_write* u_axil_slave.request_address* u_axil_slave.request_wdata*}]
set bank_field_pins [get_pins {u_bank*/reg_write u_bank*/reg_addr[*] u_bank*/reg_wdata[*]}]
if {[llength $request_field_cells] != 41 || [llength $bank_field_pins] != 164} {
  error "hfe_top.func.sdc: expected 41 request field registers and 164 bank field pins, found [llength $request_field_cells] and [llength $bank_field_pins]"
}
set_multicycle_path 2 -setup -end -from $request_field_cells -through $bank_field_pins
set_multicycle_path 1 -hold -end -from $request_field_cells -through $bank_field_pins

# ----------------------------------------------------------------------------
# Epoch shift
# ----------------------------------------------------------------------------
# active_epoch_shift loads only while core_hold is high, and each bank's
# flush follows core_hold one core edge later through the registered rst_n
# and bist_run of hfe_reset_gen. A bank's row hash loads the epoch at every
# edge and uses it only outside a flush, so it loads a value launched two
# edges before at the least. The assertion on previous_epoch_shift in hfe_top
# checks in every bench run that the value did not change at the edge before
# the end of any cycle in which a bank is out of flush. Hold stays at the edge
# of launch.
set epoch_shift_cells [get_cells u_tick_generator.active_epoch_shift*]
set bank_epoch_pins [get_pins u_bank*/epoch_shift[*]]
if {[llength $epoch_shift_cells] != 5 || [llength $bank_epoch_pins] != 20} {
  error "hfe_top.func.sdc: expected 5 epoch shift registers and 20 bank epoch pins, found [llength $epoch_shift_cells] and [llength $bank_epoch_pins]"
}
set_multicycle_path 2 -setup -end -from $epoch_shift_cells -through $bank_epoch_pins
set_multicycle_path 1 -hold -end -from $epoch_shift_cells -through $bank_epoch_pins
