kind = "block"
kit = "asap7"
cells = 70000                      # twice the planned 35,000 of the top's own logic (first estimate 15,000)

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["rd_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["nl_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER AND ROUTING
[limits]
ir_drop_pct = 2.0                  # the top grid's share of 3%; each bank has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
# Outline of 1,126.224 x 171.18 um, fixed at RTL freeze by the banks' 54% utilization
[[goal]]
figure = "die_area_um2"
max = 192787.1

[[goal]]
figure = "bench_hit_lines_per_kcycle"
min = 8000

[[goal]]
figure = "bench_fill_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_spill_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_read_hit_cycles"
max = 6
