# Brescian-DCU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 22000                       # twice the planned 11,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889                  # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cap_clk*"
modes = ["func"]
period_ns = 1.8182                  # 550 MHz, the fastest capture clock
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # shift at 100 MHz on every root
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "cap_data*"
modes = ["func"]
input_ns = [0.150, 0.800]           # source synchronous, against the forwarded clock at its pin
against = "pin"

[[timing.port]]
name = "cap_valid*"
modes = ["func"]
input_ns = [0.150, 0.800]
against = "pin"

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"  # sustained, every capture clock at 550 MHz
min = 3.9

[[goal]]
figure = "bench_peak_samples_per_cycle"   # core-bound, difference of two run lengths
min = 4.0

[[goal]]
figure = "die_area_um2"             # the outline around the partition column, 212.976 x 426.0 um, fixed at RTL freeze
max = 90728
