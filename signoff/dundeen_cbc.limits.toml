# ============================================================================
# dundeen_cbc.limits.toml    specification limits of dundeen_cbc
# ============================================================================

kind  = "block"
kit   = "asap7"

# Planned size is about 50,000 cells. The figure here is twice that, so that
# synthesis settings alone do not decide the size check.
cells = 100000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# The specification allows 3% per rail at 1.25 times the power-virus power.
# Static drop is linear in load current, so that is 2.4% at the workload's power.
[limits]
ir_drop_pct = 2.4

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7; M8 and M9 carry power from the bumps.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Power-virus workload
# ----------------------------------------------------------------------------

# The macros have no characterized power. The specification's estimates, for a
# macro accessed every cycle, are added to each instance.
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# One core period bounds every crossing and asynchronous input.
[timing]
max_delay_ns = 0.943

# Core clock, functional and at-speed MBIST
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# JTAG clock, asynchronous to the core clock
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name           = ["clk", "tck"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Request ports, front end across the die
[[timing.port]]
name      = ["req*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scheduler ports, adjacent on the south edge
[[timing.port]]
name      = ["chk*", "tt_*", "rsp_*", "err_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]

# Test pins on the east edge
[[timing.port]]
name       = ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*"]
modes      = ["func", "mbist"]
input_pct  = [0, 25]
output_pct = [0, 25]

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Four checked requests per cycle without bank conflicts, measured by the
# workload run in its steady state
[[goal]]
figure = "bench_checked_per_cycle"
min    = 4.0

# Request port to checked-request output, without stalls
[[goal]]
figure = "bench_max_latency_cycles"
max    = 6

# Outline at the RTL freeze: the rectangle of 1.7:1 that holds the frozen
# netlist at 54% utilization (core 207.41 x 122.04 um in a die of
# 209.57 x 124.20 um). The outline stays fixed from here on.
[[goal]]
figure = "die_area_um2"
min    = 25900
max    = 26100
