# comb_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 76000                        # twice the top's own estimate of 38,000

[timing]
max_delay_ns = 0.6                   # Gray pointer buses, launch to first synchronizer

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.678168                 # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.356336                 # core_clk / 2
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 1.279872                 # 781.25 MHz + 100 ppm
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# West edge: lane data against each lane's own clock at its pin
[[timing.port]]
name = ["lane*_data", "lane*_valid"]
modes = ["func"]
input_ns = [0.45, 0.45]
against = "pin"

# East edge: decoder port on core_clk
[[timing.port]]
name = ["dec_credit"]
modes = ["func"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.27]

# North edge: AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]

# South edge: frame timer on core_clk
[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.34]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0                    # the top's share of 3%; comb_rp holds 1%

[power]
macro_mw.fakeram7_256x256 = 3.0

# Throughput: link values accepted by the lowest partition in the sustained full-rate run, in G values/s
[[goal]]
figure = "bench_link_gvalues"
min = 12.45                          # a full lane group is 12.5 G values/s

# Latency without contention, in core cycles, printed by the latency run alone
[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline fixed at RTL freeze: 285.552 x 572.4 um, about twice as tall as
# wide, set by the column of four partitions at 68% start utilization
[[goal]]
figure = "die_area_um2"
max = 163450
