# ----------------------------------------------------------------------------
# gray_bus_slow_bit.sdc : one Gray pointer bit slowed by load
# ----------------------------------------------------------------------------
# Proves that the Gray-bus report fails when one pointer bit is slowed by 40 fF of extra wire load.
set slow_register [get_cells {g_lane[1].u_lane_rx.write_gray[3]*}]
set_load 40 [get_nets -of_objects [get_pins -of_objects $slow_register -filter "direction == output"]]
