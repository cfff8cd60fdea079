# Bann-XDE sign-off limits, 150 MHz speed grade of the base revision
# Core clock 150 MHz, three times a 50 MHz octal-DDR flash clock. Ring and
# scan shift clocks, uncertainty, outline, layers and IR drop are those of
# the 133.3 MHz grade. Core-clock port budgets keep their share of the
# period (refill 40%, flash 50%, key and alarm 4.1 of 7.5), given to the
# picosecond below so that a budget computed as that share passes.
kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                            # twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3.0                        # static drop per rail

[routing]
top_layer        = "Metal5"              # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"           # TopMetal2 belongs to the chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Data transition at every pin, mode and corner, inside the standard
# cells' 1.263 ns table index
[timing]
max_slew_ns = 1.25

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 6.667                   # 150 MHz
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0                    # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0                    # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# Port drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Port budgets, functional mode
[[timing.port]]
name      = ["refill_*"]
modes     = ["func"]
input_ns  = [0.0, 2.666]                 # 40% of 6.667 ns
output_ns = [0.0, 2.666]
[[timing.port]]
name      = ["flash_*"]
modes     = ["func"]
input_ns  = [0.0, 3.333]                 # 50%
output_ns = [0.0, 3.333]
[[timing.port]]
name      = ["key_*", "alarm"]
modes     = ["func"]
input_ns  = [0.0, 3.644]                 # 4.1 of 7.5
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Port budgets, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Throughput and latency from the sustained workload, in core cycles
[[goal]]
figure = "bench_line_interval_cycles"
max    = 48
[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 15

# Same outline as the 133.3 MHz grade, so that the chip floorplan is unchanged
[[goal]]
figure = "die_area_um2"
max    = 3.21e6

# Power on the sustained workload at the typical corner, at most 85% of
# release 1.6 (36.99 mW)
[[goal]]
figure = "power_mw"
max    = 31.44

# Setup margin at sign-off, every mode and corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.10
