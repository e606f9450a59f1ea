# Tahr-RAKE limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz, 32 times the chip rate
uncertainty_ns = [0.05, 0.245]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 12.5                   # 80 MHz AHB-Lite fabric
uncertainty_ns = [0.05, 0.375]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 1.2]

# Ports, functional mode
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tpc_*"
modes = ["func"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, and every port in scan shift: a quarter of its clock's period each way
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one combined symbol every 128 cycles at SF4
[[goal]]
figure = "bench_symbol_cycles"
max = 128

# Outline fixed at RTL freeze: 52% starting utilization at 1.6:1 gives a die of
# 1,843.68 x 1,152.90 um
[[goal]]
figure = "die_area_um2"
max = 2125579
