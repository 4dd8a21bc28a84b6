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
read_db [stage_file final odb]

# The top's own drivers stand at the partition's inputs, so the view is made
# without the port drivers of the constraints, which would count twice.
set source [open $root/constraints/comb_rp.func.sdc]
set sdc [open $views/comb_rp_$corner.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc

# Port delays count from the built tree, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $views/comb_rp_$corner.views.sdc
read_spef [stage_file final spef]

write_timing_model -library_name comb_rp_$corner $views/comb_rp_$corner.lib

# The routed partition fills M1 to M6 over its whole area, so every used
# layer is closed to the top, pins aside.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/comb_rp.lef
}
