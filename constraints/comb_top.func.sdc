# ----------------------------------------------------------------------------
# comb_top.func.sdc : top-level constraints, functional mode
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF

set core_period    678.168
set lane_period    1279.872

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two outside, with the same edge origin, so
# paths between the two are timed as synchronous.
create_clock -name cfg_clk -period [expr {2 * $core_period}] \
    -waveform [list 0 $core_period] [get_ports cfg_clk]

for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks lane*_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Both clock muxes pass their functional clock, and scan shift is off.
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

# The SRAM has a typical view only.
set sram [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================
set core [at_mean_arrival core_clk]

# decoder (east edge)
set_input_delay  {*}$core -max 270 [get_ports dec_credit]
set_input_delay  {*}$core -min 0   [get_ports dec_credit]
set decoder [get_ports {dec_valid dec_data* dec_sop dec_eop dec_tag* dec_mask* dec_link_up}]
set_output_delay {*}$core -max 270 $decoder
set_output_delay {*}$core -min 0   $decoder

# frame timer (south edge)
set_input_delay  {*}$core -max 340 [get_ports ft_*]
set_input_delay  {*}$core -min 0   [get_ports ft_*]

# ============================================================================
# cfg_clk interface (north edge)
# ============================================================================
set cfg [at_mean_arrival cfg_clk]

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$cfg -max 740 $axi_inputs
set_input_delay  {*}$cfg -min 0   $axi_inputs
set_output_delay {*}$cfg -max 740 $axi_outputs
set_output_delay {*}$cfg -min 0   $axi_outputs

# ============================================================================
# Scan outputs
# ============================================================================
# The scan outputs show the last flop of each chain, which the tester reads
# only in shift mode; in this mode they keep the decoder port's budget on the
# clock of that flop. Partition p ends chains 8p to 8p+3 on core_clk and
# chain 8p+4+N on lane(4p+N)_clk; the top's own chains 32 to 35 end on
# core_clk and chain 36 on cfg_clk.
proc scan_outputs {first last} {
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ports "scan_out\[$chain\]"
    }
    return [get_ports $ports]
}
for {set partition 0} {$partition < 4} {incr partition} {
    set base [expr {8 * $partition}]
    set_output_delay {*}$core -max 270 [scan_outputs $base [expr {$base + 3}]]
    set_output_delay {*}$core -min 0   [scan_outputs $base [expr {$base + 3}]]
    for {set lane 0} {$lane < 4} {incr lane} {
        set chain [expr {$base + 4 + $lane}]
        set clock lane[expr {4 * $partition + $lane}]_clk
        set_output_delay {*}[at_mean_arrival $clock] -max 270 [scan_outputs $chain $chain]
        set_output_delay {*}[at_mean_arrival $clock] -min 0   [scan_outputs $chain $chain]
    }
}
set_output_delay {*}$core -max 270 [scan_outputs 32 35]
set_output_delay {*}$core -min 0   [scan_outputs 32 35]
set_output_delay {*}$cfg  -max 740 [scan_outputs 36 36]
set_output_delay {*}$cfg  -min 0   [scan_outputs 36 36]

# ============================================================================
# Lane interface (west edge)
# ============================================================================
for {set lane 0} {$lane < 16} {incr lane} {
    set link [get_ports "lane${lane}_data* lane${lane}_valid"]
    set_input_delay -clock lane${lane}_clk -max 450 $link
    set_input_delay -clock lane${lane}_clk -min 450 $link
}

# ============================================================================
# Resets
# ============================================================================
# core_rst_n and cfg_rst_n are asserted asynchronously and reach only their
# reset synchronizers, so they are bounded instead of timed.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Each lane reset runs from its port to a reset synchronizer inside a
# partition, so its partition pin is bounded instead of timed.
set lane_resets [get_pins u_rp*/lane*_rst_n]
set_max_delay 600 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets
