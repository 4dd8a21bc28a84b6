# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of one level, corner and mode
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set views  $build/views
set name   [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
file mkdir $views

read_cell_libraries $corner
read_db [stage_file final odb]

# The parent's own drivers stand at the level's inputs, so the view is made
# without the port drivers of the constraints, which would count twice.
set source [open $root/constraints/$level.$mode.sdc]
set sdc [open $views/$name.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc

# Port delays count from the built tree, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $views/$name.views.sdc
read_spef [stage_file final spef]

write_timing_model -library_name $name $views/$name.lib

# The routed level fills its routing layers over its whole area, so every
# used layer is closed to the parent, pins aside.
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
