# Singida-DC sign-off limits, fast grade: every clock 10% faster than the base
# grade, on the same outline and pins. Periods and port budgets are the base
# grade's divided by 1.1, rounded to the tighter side, and the max delay is one
# core period rounded down, as in the base grade.

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                       # the planned 31,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.61                 # Gray pointer buses and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.6115                  # 151.25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_axi", "clk_axi_out"]
modes = ["func"]
period_ns = 13.2230                 # clk_core divided by 2, and its forwarded copy
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["bclk*"]
modes = ["func"]
period_ns = 26.72                   # 37.4 MHz plus 300 ppm
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.22]       # any other clock of the mode

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = ["b*_*"]
modes = ["func"]
input_ns = [1.81, 11.91]            # to the branch's own clock

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.64]             # to clk_core

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.64]              # to clk_axi_out at the pin
output_ns = [0.0, 6.64]

# GOALS
# One symbol every 8 core cycles at 151.25 MHz is 18.91 MBd, above the fast
# grade's line rate of 18.7 MBd.
[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_error_to_write_cycles"
max = 8

[[goal]]
figure = "bench_profile_switches"
min = 12

[[goal]]
figure = "bench_workload_cycles"
max = 49999

[[goal]]
figure = "bench_lost_symbols"
max = 0

[[goal]]
figure = "bench_repeated_symbols"
max = 0

[[goal]]
figure = "bench_tag_errors"
max = 0

# OUTLINE
# The base grade's outline, so that the chip can take either grade in the
# same place.
[[goal]]
figure = "die_area_um2"
max = 2551000
