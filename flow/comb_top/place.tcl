# ----------------------------------------------------------------------------
# place.tcl : top placement and first timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

read_cell_libraries SS
read_db [stage_file floorplan odb]
read_constraints func
set_wire_parasitics
bar_cells

# ============================================================================
# Frame-timer port stage
# ============================================================================
# The registers behind the ft_* pins stand beside their pins on the south
# edge. The placer pulled the first ones 400 um north to the time count's
# users, where the 340 ps input budget left no time for the wire. They are
# fixed while the rest is placed, and legalized with it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set port_stage {}
foreach port [port_names {ft_strobe ft_time[*]}] {
    set pin [[$block findBTerm $port] getBBox]
    foreach register [get_cells -of_objects [get_fanout -from [get_ports $port] -endpoints_only]] {
        set inst [$block findInst [get_full_name $register]]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x [$core yMin]
        $inst setPlacementStatus FIRM
        lappend port_stage $inst
    }
}
if {[llength $port_stage] != 15} {
    error "place: [llength $port_stage] registers behind the ft_* pins, not 15"
}

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density 0.60
foreach inst $port_stage {
    $inst setPlacementStatus PLACED
}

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
