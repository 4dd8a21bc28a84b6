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

# cells, macros and pins only: wires and straps would hide the placement
save_image -resolution 0.1 \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    $build/$stage/$level.png
