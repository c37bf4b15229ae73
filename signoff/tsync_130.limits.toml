kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692                  # 130 MHz speed grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "chan_clk"
modes = ["func"]
period_ns = 10.416                 # 96 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.3]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40                     # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "chan_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS, FUNCTIONAL MODE
# An interface's figure holds for all of its signals, outputs and inputs alike.
[[timing.port]]
name = "smp_*"                     # samples, chan_clk
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "desc_*"                    # descriptors
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "llr_*"                     # LLRs from the decoder
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "sym_*"                     # symbols to the decoder
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "est_*"                     # final estimates
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*_clk"                     # the chip's root buffer and the channelizer's clock driver
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_burst_cycles"      # mean core_clk cycles per burst, 448 symbols, six passes
max = 3072

# OUTLINE, SET AT RTL FREEZE
# The reduced outline holds the frozen design at 55% utilization; the base
# outline adds the north strip of one tenth of its height, in a 2:1
# rectangle. Base die 2,449.44 x 1,224.72 um. The reduced die is at most nine
# tenths of the base height, 1,102.248 um (2,699,890 um2), or 1,099.98 um
# (2,694,335 um2) with the strip rounded up to 33 whole rows.
# The upper bound holds the base revision, the lower the reduced one.
[[goal]]
figure = "die_area_um2"
min = 2690000
max = 3000000
