# hfe_top: the top level with four hardened banks, from the specification

kind = "block"
kit  = "asap7"

# planned 15,000 cells of its own, corrected to 33,000 from the frozen RTL's
# synthesis; the size check allows 1.5 times this, twice the estimate
cells = 44000

[limits]
# 3% per rail at 1.25 times the workload's power is 2.4% at that power,
# shared out as 1.8% at the top and 0.6% in each bank
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# synchronizer inputs: rst_n, cfg_rst_n, tck, tms, tdi
max_delay_ns = 0.8889

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# stream input, west edge, from the sample loader
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# result output, east edge, to the embedding lookup
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AXI4-Lite, north edge, 710 ps each way
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# test and other ports in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 6

# every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 6

# sustained uniform workload
[[goal]]
figure = "bench_keys_per_cycle"
min    = 3.5

# peak rate, beats whose keys reach four different banks
[[goal]]
figure = "bench_peak_keys_per_cycle"
min    = 4.0

# input beat to its results, no bank conflicts
[[goal]]
figure = "bench_conflict_free_latency_cycles"
max    = 20

# outline: four banks at 53% starting utilization, 12 um channels and the
# top's ring of bands and strips, sized by routing, in the 1.5:1 rectangle;
# the first floorplan's die was 393.282 x 262.170 um (103,107 um2), and
# this leaves about 4 um more for each band and 13 um for the strips
[[goal]]
figure = "die_area_um2"
max    = 110000
