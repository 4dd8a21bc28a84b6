# ----------------------------------------------------------------------------
# views.tcl : partition abstract and timing view of one corner
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(FLOW_CORNER)
set views  $build/views
file mkdir $views

read_cell_libraries $corner
read_db [stage_file place odb]

# The top's own drivers stand at the partition's inputs, so the view is made
# without the port drivers of the constraints, which would count twice.
set source [open $root/constraints/comb_rp.func.sdc]
set sdc [open $views/comb_rp.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $views/comb_rp.views.sdc

set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name comb_rp_$corner $views/comb_rp_$corner.lib

# The partition owns M1 to M6 over its whole area: before routing, M5 and M6
# hold only its straps, which the abstract would otherwise leave open to
# the top's wires.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/comb_rp.lef
}
