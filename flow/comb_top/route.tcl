# ----------------------------------------------------------------------------
# route.tcl : top global and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl
source $root/flow/comb_top/clocks.tcl

read_db [stage_file cts odb]
set ::clock_tree_built 1
define_top_shift_scenes
set_top_wire_parasitics
bar_cells

# Port delays count from the register nearest the mean clock arrival, which
# is picked as the constraints are read. On bare wires the pick missed the
# mean by up to 20 ps, so the constraints are read on the placement
# estimates.
estimate_parasitics -placement
read_mode_constraints

# ============================================================================
# Global route
# ============================================================================
# Signals on M2 to M7, clock nets above the leaves on M6 and M7. The supply
# straps of the floorplan stay where they are: M5 to M7 in the core, M8 and
# M9 above.
set_routing_layers -signal M2-M7 -clock M6-M7

# The stock cut of 25% on every layer left 215 gcell edges over, at the
# pin walls of the SRAMs and partitions and in the logic channels between
# the SRAM columns, at 18% use overall. Over the SRAMs, which block M1 to
# M4, M6 is the only horizontal layer, so it keeps nearly all of its tracks
# for the wires that cross the SRAM columns.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M6 0.05
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose

# ============================================================================
# SRAM clocks
# ============================================================================
# The wires from the tree taps to the SRAM clock buffers, up to 100 um, come
# out far faster routed than the placement estimate of the tree stage has
# them, so the taps are picked again on the global routes.
estimate_parasitics -global_routing
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
hang_sram_clocks route $srams 60.0 3 {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ============================================================================
# Scan clock balance
# ============================================================================
# The repeaters of the scan clock to the far mux, too, are faster on the
# global routes than estimated, so the shift balance is checked again.
set core_flops [lmap pin [flop_clock_pins core_clk] { get_full_name $pin }]
set cfg_flops  [lmap pin [flop_clock_pins cfg_clk] { get_full_name $pin }]
set delay_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set global_route_batch {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
protect_scan_clock 0
balance_shift $core_flops $cfg_flops $delay_cells route_scan {global_route -start_incremental} $global_route_batch
balance_partition_scan $delay_cells route_scan_pin {global_route -start_incremental} $global_route_batch
protect_scan_clock 1

# ============================================================================
# Repair on global routes
# ============================================================================
report_scene_slacks groute_before

# The clock tree leaves about 10% of the cells SLVT. On one layout the setup
# repair below then swapped 11,500 cells to SLVT, 25.9% of the top's cells,
# over the quarter that the Vt mix allows, so from here repair takes LVT and
# RVT cells only. The hold buffers of the scan balance stay allowed.
set slvt_repair_cells {}
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    if {![string match HB* [get_name $cell]]} {
        lappend slvt_repair_cells $cell
    }
}
set_dont_use $slvt_repair_cells

global_route -start_incremental
repair_electrical
# Setup and hold keep 15 ps in hand here: detailed routing took up to 16 ps
# of setup at SS and 6 to 7 ps of hold at FF.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15
remove_unloaded_repeaters
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scene_slacks groute

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/route.drc.rpt \
    -verbose 1

# ============================================================================
# Repair on extracted routes
# ============================================================================
# The SRAMs' read data leave them at pin walls on M4, where detailed routing
# made some nets far slower than their global routes: one run lost 33 ps of
# setup there. Repair on the extracted routes mends those nets and routes
# them again.
repair_extracted_routes 5 8 $platform/rcx_patterns.rules M2 M7

# ============================================================================
# Scan clock balance on extracted routes
# ============================================================================
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
set routed_batch {
    unroute_cells routed_scan_pin_*
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $build/reports/route.drc.rpt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
protect_scan_clock 0
balance_partition_scan_routed $delay_cells routed_scan_pin {global_route -start_incremental} $routed_batch
protect_scan_clock 1

# ============================================================================
# Hold repair against the final reference
# ============================================================================
# Port delays count from the register nearest the mean clock arrival. Picked
# on the placement estimates, that register can lie several ps from the one
# that the extracted routes give, which the final stage and sign-off use
# (7.6 ps later in one run, where the lane inputs into u_rp1 then missed
# shift hold at FF by 7.0 ps), and the scan clock balance above moves the
# partitions' scan_clk. The constraints are read again on the extracted
# routes, and the routed design is repaired once more against them.
read_mode_constraints
repair_extracted_routes 5 8 $platform/rcx_patterns.rules M2 M7

# ASAP7 has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $build/reports/route.antenna.rpt

save_stage route

# ============================================================================
# Reports
# ============================================================================
# Extraction drops the router's patches, so it comes after the save.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$level.spef
read_spef $build/route/$level.spef
report_scene_slacks route
report_clock_slacks route
report_top_clocks route
foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 \
        -format full_clock_expanded > $build/reports/route.$scene.setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 \
        -format full_clock_expanded > $build/reports/route.$scene.hold.rpt
}
