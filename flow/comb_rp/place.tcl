# ----------------------------------------------------------------------------
# place.tcl : partition placement and first timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

read_cell_libraries SS
read_db [stage_file floorplan odb]
read_constraints func
set_wire_parasitics
bar_cells

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density 0.74

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
repair_electrical
repair_timing -setup -repair_tns 100
remove_unloaded_repeaters
detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_clock_slacks place
report_flavours place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/place.hold.rpt
report_design_area > $build/reports/place.area.rpt

save_stage place
