kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# core clock, 140 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

# register port clock, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# link interface, neighbour abuts the block
[[timing.port]]
name = ["lrx_*", "ltx_*"]
modes = ["func"]
input_ns = [0.1, 2.5]
output_ns = [0.0, 2.5]

# both AXI4 ports, fabric switch across the spine
[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
modes = ["func"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]

# drivers and loads
[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
load_ff = 20

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# frame rate each way and retry latency, from the bench
[[goal]]
figure = "bench_tx_frame_cycles"
max = 33.0

[[goal]]
figure = "bench_rx_frame_cycles"
max = 33.0

[[goal]]
figure = "bench_retry_cycles"
max = 8

# outline: a rectangle at 1.6:1 at 52% starting utilization of the release
# 1.1 netlist (606,890 um2 of cells and 834,341 um2 of memories; core
# 2,106.24 x 1,319.22 um, die 2,126.40 x 1,341.90 um = 2,853,416 um2); the
# bounds hold the die within about 1% above and 2% below that outline
[[goal]]
figure = "die_area_um2"
min = 2796000
max = 2882000

# power on the bench workload at the typical corner, with the enable
# registers' clocks gated (104.99 mW before gating)
[[goal]]
figure = "power_mw"
max = 75.0
