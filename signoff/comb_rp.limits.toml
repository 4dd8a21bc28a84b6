# comb_rp: the specification's limits for the reception-point partition
kind = "block"
kit = "asap7"
cells = 126000                       # twice the partition's estimate of 63,000

[timing]
max_delay_ns = 0.6                   # Gray pointer buses, launch to first synchronizer

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.678168                 # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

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

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 1.0                    # the partition's share of 3%; comb_top holds 2%

# Outline fixed at RTL freeze: 75.84 x 113.472 um, from the partition's
# synthesized cell area at 68% start utilization
[[goal]]
figure = "die_area_um2"
max = 8606
