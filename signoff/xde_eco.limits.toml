# Bann-XDE sign-off limits, alarm ECO revision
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
period_ns      = 7.5                     # 133.3 MHz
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
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
[[timing.port]]
name      = ["flash_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
[[timing.port]]
name      = ["key_*", "alarm"]
modes     = ["func"]
input_ns  = [0.0, 4.1]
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

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_line_interval_cycles"
max    = 48
[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 15

# Outline, fixed at RTL freeze: the 3:2 die at 48% starting utilization
# of the frozen netlist measured 3.203e6 um2
[[goal]]
figure = "die_area_um2"
max    = 3.21e6

# Power on the sustained workload at the typical corner, at most 85% of
# release 1.6 (32.85 mW)
[[goal]]
figure = "power_mw"
max    = 27.92

# Setup margin at sign-off, every mode and corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.10
