# ============================================================================
# route_settings.mk : hfe_top settings read from the clock tree on
# ============================================================================
# Only the stages from the clock tree on depend on this file, so a change
# here does not place the top again. Times in ps.

# Registers under one copy of a clock gate, split by location before the
# tree is built
TOP_CTS_GATE_GROUP          = 20
# Longest half perimeter of one copy's registers, in um; each copy drives
# its registers without a tree of its own
TOP_CTS_GATE_SPAN           = 25

# Hold repair at the fast corner leaves alone every net on a path with
# less setup slack at SS than this, and may add this share of the cells
TOP_HOLD_SETUP_GUARD        = 30
TOP_HOLD_MAX_BUFFER_PERCENT = 40

# Signal wire values for nets that the ECO's repair changes, in kohm and
# fF per um, as the bank's (mk/flow.mk): the kit's own read about 0.57 of
# the extracted resistance
TOP_ECO_SIGNAL_RES ?= 0.0567
TOP_ECO_SIGNAL_CAP ?= 0.173
# The ECO stage (eco_setup, eco_hold, eco_shift, eco) is not in the final
# database's path (TOP_FINAL_FROM in mk/top.mk): on ring 8 its route ran
# 4,805 s on 6 threads and stopped on a pin without access point (DRT-1231).
# Setup repair moves in the ECO's slow-corner session: on ring 8's
# extraction 200 moves on the worst path, with slew repair before them,
# took setup from -77.6 to -64.1 ps and the missing endpoints from 495 to
# 265 in 36 s
TOP_ECO_SETUP_ITERATIONS ?= 200

# Detailed routing ends after this optimization iteration (0 is the
# first); empty leaves the router's own limit. On the ring at a placement
# density of 0.45 the route converges: 18,148 violations after the first
# iteration (31 minutes on 8 threads), 3,116 after the second and 71 after
# the fourth.
TOP_DETAIL_ROUTE_END_ITER ?=

# A leaf whose registers on port paths come more than this before those
# registers' mean clock arrival at SS gets delay buffers (sign-off allows
# 44.4 ps at every corner). On ring 10's tree the estimate put the earliest
# port register 22.8 ps before the mean, where sign-off read ring 8's
# routed tree 51.5 ps before it.
TOP_CTS_PORT_WINDOW ?= 10
# Ports that the functional mode holds constant, left out of the port paths
TOP_CTS_CONSTANT_PORTS ?= scan_en test_mode

# Longest reach of one trunk net, in um, between the trunk buffer, its
# repeaters and the bank, divider and register tree drivers
TOP_CTS_TRUNK_REACH ?= 80
# Longest branch on a trunk tap's own net; a longer one starts with a
# repeater beside the tap. The divider beside the trunk buffer lands about
# 10 um from it.
TOP_CTS_TRUNK_STUB ?= 20

# Hold margin between the core and divided clocks in the hold repair after
# global routing, at the fast corner alone; other paths take the clock
# stages' margin (settings.mk). With 20 ps on ring 8's placement estimates,
# sign-off read the AXI4-Lite input registers into the file's write data
# (core clock into divided clock) at -23.0 ps at FF on the extraction.
TOP_ROUTE_HOLD_CROSSING_MARGIN ?= 50
# Buffer that splits a scan input off a net that the fast-corner hold
# repair must leave to setup
TOP_ROUTE_HOLD_SCAN_BUFFER ?= BUFx2_ASAP7_75t_R
