# ----------------------------------------------------------------------------
# eco_picture.tcl : close-up of the cells that an ECO added
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(ECO_DEF)

# a square of 8 um around the added cells, which the highlight marks
set margin 4.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco_cell_*]
if {![llength $added]} {
    error "eco_picture: no ECO cell in $::env(ECO_DEF)"
}
set xs {}
set ys {}
foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    select -type Inst -name $name -highlight 0
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

save_image -area [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] \
    -resolution 0.01 \
    -display_option {Layers/* false} \
    -display_option {Layers/M1 true} \
    -display_option {Instances/* true} \
    $::env(ECO_PICTURE)

# the close-up needs the GUI for the highlight, which stays open otherwise
exit
