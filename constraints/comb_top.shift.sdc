# ----------------------------------------------------------------------------
# comb_top.shift.sdc : top-level constraints, scan shift mode
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================
# The top's clock muxes (core_clk, cfg_clk) and those of the partitions pass
# scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports {core_clk cfg_clk lane*_clk}]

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

# ============================================================================
# Scan interface (south edge)
# ============================================================================
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan -max 1000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports held by the tester
# ============================================================================
# Resets reach the registers straight through the reset synchronizers' scan
# bypass, so they are timed like the scan inputs.
set held_inputs [get_ports {core_rst_n cfg_rst_n lane*_rst_n lane*_valid lane*_data*
                            dec_credit ft_* s_axi_awaddr* s_axi_awvalid s_axi_wdata*
                            s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                            s_axi_arvalid s_axi_rready}]
set_input_delay  {*}$scan -max 1000 $held_inputs
set_input_delay  {*}$scan -min 0    $held_inputs

set held_outputs [get_ports {dec_valid dec_data* dec_sop dec_eop dec_tag* dec_mask* dec_link_up
                             s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                             s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$scan -max 1000 $held_outputs
set_output_delay {*}$scan -min 0    $held_outputs
