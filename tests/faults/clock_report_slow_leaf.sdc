# ----------------------------------------------------------------------------
# clock_report_slow_leaf.sdc : one gated lane clock leaf overloaded
# ----------------------------------------------------------------------------
# Proves that the clock report fails a lane tree whose one gated leaf (lane 2, word 5) carries 30 fF of extra load.
set slow_gate [get_cells {g_lane[2].u_lane_rx.g_word[5].u_gate.u_icg}]
set_load 30 [get_nets -of_objects [get_pins -of_objects $slow_gate -filter "direction == output"]]
