# Anadyr-EQ top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 14,000 cells at the top; twice that as the ceiling
cells = 28000

# static drop at the top; the partition has the other 1% of the 3%
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# sample streams from the adjacent main equalizer
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# done interrupt
[[timing.port]]
name = "done_irq"
modes = ["func"]
output_ns = [0.0, 0.5]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# 21.7 Msymbol/s per channel at 1.0 GHz
[[goal]]
figure = "symbol_rate_msps"
value = "1000 / bench_cycles_per_symbol"
min = 21.7

# error loop: cycles a symbol beyond the product cycles
[[goal]]
figure = "error_loop_cycles"
value = "bench_cycles_per_symbol - 256 / bench_products_per_cycle"
max = 14

# revision A outline: 686 x 257.28 um, eight partitions at 52% in one row
# above the spine
[[goal]]
figure = "die_area_um2"
max = 176495
