# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed level
# ----------------------------------------------------------------------------
set root     $::env(FLOW_ROOT)
set build    $::env(FLOW_BUILD)
set level    $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage    [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "comb_top"} {
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $root/build/comb_rp/views/comb_rp.lef
}
read_def $build/$stage/$level.def

# a coarser picture of the routing for the README can be asked for by the caller
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.1}]
set picture    [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$build/$stage/$level.png"}]

if {[info exists ::env(FLOW_PICTURE_WIRES)]} {
    # routing on M3, M5 and M6, which shows the partition's channels and straps
    save_image -resolution $resolution \
        -display_option {Layers/* false} \
        -display_option {Layers/M3 true} \
        -display_option {Layers/M5 true} \
        -display_option {Layers/M6 true} \
        -display_option {Instances/* false} \
        $picture
} else {
    # cells, macros and pins only: wires and straps would hide the placement
    save_image -resolution $resolution \
        -display_option {Layers/* false} \
        -display_option {Layers/M4 true} \
        -display_option {Nets/* false} \
        -display_option {Instances/* true} \
        $picture
}
