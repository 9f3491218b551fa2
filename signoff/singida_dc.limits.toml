# Singida-DC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                       # the planned 31,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.27                 # Gray pointer buses and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727                  # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_axi", "clk_axi_out"]
modes = ["func"]
period_ns = 14.5455                 # clk_core divided by 2, and its forwarded copy
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["bclk*"]
modes = ["func"]
period_ns = 29.40                   # 34.0 MHz plus 300 ppm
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
input_ns = [2.0, 13.1]              # to the branch's own clock

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.9]              # to clk_core

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.3]               # to clk_axi_out at the pin
output_ns = [0.0, 7.3]

# GOALS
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
# 1.8 times wider than tall at 53% starting utilization. Release 1.0's frozen
# netlist gave 2,128 by 1,183 um with the core margins. Release 2.0 carries the
# branch enable in its RTL and places spare cells at the start: release 1.1's
# netlist (1.301 mm2 of cells and SRAMs) with the spare budget of 12,000 um2 at
# most gives 2,142 by 1,191 um.
[[goal]]
figure = "die_area_um2"
max = 2551000
