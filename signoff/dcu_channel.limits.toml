# Brescian-DCU channel partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                       # twice the planned 25,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889                  # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cap_clk"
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

[[goal]]
figure = "die_area_um2"             # the outline at 56% utilization, 97.632 x 97.68 um, fixed at RTL freeze
max = 9537
