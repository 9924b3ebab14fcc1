kind = "block"
kit = "ihp-sg13g2"
# the limits of riser_prx32 with the core clock at 160 MHz: the function of
# riser_prx32_eco2 laid out afresh in riser_prx32's outline and pins
# twice the 36,000 cells of the two-lane trial synthesis
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 160 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

# processor fabric clock, 50 MHz
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_sample_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "fe_agc_gain*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# one doppler step, from the workload's FIGURE doppler_step_cycles
[[goal]]
figure = "bench_doppler_step_cycles"
max = 3000

# outline frozen with the derivative's RTL: 1,900.22 x 1,357.30 um at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 2579070
max = 2579270
