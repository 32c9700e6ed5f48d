# hfe_bank: the count-table bank partition, from the specification

kind = "block"
kit  = "asap7"

# planned 24,000 cells; the size check allows 1.5 times this, twice the estimate
cells = 32000

[limits]
# 3% per rail at 1.25 times the workload's power is 2.4% at that power,
# shared out as 1.8% at the top and 0.6% in each bank
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# outline at 53% starting utilization of the frozen netlist
# (139.104 x 95.040 um = 13,220 um2), with 1% for the placement grid
[[goal]]
figure = "die_area_um2"
max    = 13350
