# ----------------------------------------------------------------------------
# route.tcl : partition global and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl

read_db [stage_file cts odb]
set ::clock_tree_built 1
define_shift_scenes
read_mode_constraints
set_wire_parasitics
bar_cells

# ============================================================================
# Global route
# ============================================================================
# Signals and clocks on M2 to M6, as the floorplan set them. The M5 and M6
# straps of the supply grid stay where they are.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================
estimate_parasitics -global_routing
report_scene_slacks groute_before

# Hold keeps 12 ps in hand for flat timing in the top, as in the tree stage.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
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
    -top_routing_layer M6 \
    -output_drc $build/reports/route.drc.rpt \
    -verbose 1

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
report_insertion route {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 \
        -format full_clock_expanded > $build/reports/route.$scene.setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 \
        -format full_clock_expanded > $build/reports/route.$scene.hold.rpt
}
