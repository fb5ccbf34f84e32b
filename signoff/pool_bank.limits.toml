kind = "block"
kit = "asap7"
cells = 86000                      # twice the planned 43,000 at three line buffers (first estimate 23,000)

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# POWER AND ROUTING
[limits]
ir_drop_pct = 1.0                  # the bank's share of 3%; the top's grid has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_32x46 = 0.8

# OUTLINE
# 130.032 x 133.92 um, fixed at RTL freeze by 54% utilization
[[goal]]
figure = "die_area_um2"
max = 17413.9
