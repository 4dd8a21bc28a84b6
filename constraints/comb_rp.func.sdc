# ----------------------------------------------------------------------------
# comb_rp.func.sdc : partition constraints, functional mode
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF

set core_period    678.168
set lane_period    1279.872
set lanes          {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks lane*_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Every clock mux passes its functional clock, and scan shift is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan clock and scan inputs low outside shift.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# core_clk interface to the top (east edge)
# ============================================================================
# Budgets split the core period with the top, as the partition budget table
# gives them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set from_top [get_ports {core_rst_n hdr_ack hdr_accept hdr_entry* op_slot* cfg_enable}]
set to_top   [get_ports {hdr_req hdr_carrier* hdr_slot* hdr_cb_index* hdr_length_m1*
                         op_valid op_entry* op_index* op_last op_abort op_data*
                         evt_overflow evt_realign evt_hdr_bad evt_abort}]

set_input_delay  {*}$core -max 200 $from_top
set_input_delay  {*}$core -min 0   $from_top
set_output_delay {*}$core -max 478 $to_top
set_output_delay {*}$core -min 0   $to_top

# The scan outputs show the last flop of each chain (chains 0 to 3 on
# core_clk, chain 4 + N on laneN_clk). The tester reads them only in shift
# mode; in this mode they keep the budget of the other outputs.
set_output_delay {*}$core -max 478 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
foreach lane $lanes {
    set chain_end [get_ports "scan_out\[[expr {4 + $lane}]\]"]
    set_output_delay {*}[at_mean_arrival lane${lane}_clk] -max 478 $chain_end
    set_output_delay {*}[at_mean_arrival lane${lane}_clk] -min 0   $chain_end
}

# ============================================================================
# Lane interface (west edge)
# ============================================================================
foreach lane $lanes {
    set link [get_ports "lane${lane}_data* lane${lane}_valid"]
    set_input_delay -clock lane${lane}_clk -max 450 $link
    set_input_delay -clock lane${lane}_clk -min 450 $link
}

# Lane resets are asserted asynchronously and only reach their synchronizers,
# so they are bounded instead of timed.
set_max_delay 600 -ignore_clock_latency -from [get_ports lane*_rst_n]
set_false_path -hold -from [get_ports lane*_rst_n]

# ============================================================================
# Elastic buffer crossings (lane clocks and core_clk)
# ============================================================================
# The lane clocks are asynchronous to core_clk. The buffer words are read
# behind the synchronized write pointer, and the reset and ready handshakes
# pass through two-flop synchronizers, so every path between a lane clock and
# core_clk is bounded, not timed. Clock groups would drop the bound.
foreach lane $lanes {
    set lane_clock [get_clocks lane${lane}_clk]
    set core_clock [get_clocks core_clk]
    set_max_delay 600 -ignore_clock_latency -from $lane_clock -to $core_clock
    set_max_delay 600 -ignore_clock_latency -from $core_clock -to $lane_clock
    set_false_path -hold -from $lane_clock -to $core_clock
    set_false_path -hold -from $core_clock -to $lane_clock
}

# ============================================================================
# Gray pointer buses
# ============================================================================
# Each buffer's write pointer crosses to core_clk and its read pointer back
# to the lane clock in Gray code, one bit changing per edge, so each of the
# eight buses is bounded from its pointer register to the first stage of its
# synchronizers.
foreach lane $lanes {
    set buffer "g_lane\[$lane\].u_lane_rx"
    foreach {pointer sync} {write_gray g_write_sync read_gray g_read_sync} {
        set launch  [get_cells "$buffer.$pointer*"]
        set capture [get_cells "$buffer.$sync*.u_sync.stage1*"]
        set_max_delay 600 -ignore_clock_latency -from $launch -to $capture
        set_false_path -hold -from $launch -to $capture
    }
}
