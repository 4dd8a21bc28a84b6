# ----------------------------------------------------------------------------
# comb_rp.shift.sdc : partition constraints, scan shift mode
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
# Every clock mux of the partition (core and four lanes) passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports {core_clk lane*_clk}]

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
# Scan interface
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
set held_inputs [get_ports {core_rst_n lane*_rst_n lane*_valid lane*_data*
                            hdr_ack hdr_accept hdr_entry* op_slot* cfg_enable}]
set_input_delay  {*}$scan -max 1000 $held_inputs
set_input_delay  {*}$scan -min 0    $held_inputs

set held_outputs [get_ports {hdr_req hdr_carrier* hdr_slot* hdr_cb_index* hdr_length_m1*
                             op_valid op_entry* op_index* op_last op_abort op_data*
                             evt_overflow evt_realign evt_hdr_bad evt_abort}]
set_output_delay {*}$scan -max 1000 $held_outputs
set_output_delay {*}$scan -min 0    $held_outputs
