# ----------------------------------------------------------------------------
# corners.tcl : slow and fast corners, both modes, scene reports
# ----------------------------------------------------------------------------
# Sourced after common.tcl by the stages behind the clock tree. Scenes SS and
# FF time the functional mode, shift_SS and shift_FF the scan shift mode.

set scene_corners {SS FF}

define_corners {*}$scene_corners

# Each corner's libraries go to their own timing corner.
proc read_corner_libraries {corner} {
    rename ::read_liberty ::read_liberty_of_all
    proc ::read_liberty {file} "::read_liberty_of_all -corner $corner \$file"
    try {
        read_cell_libraries $corner
    } finally {
        rename ::read_liberty {}
        rename ::read_liberty_of_all ::read_liberty
    }
}

set partition_view modes
foreach corner $scene_corners {
    read_corner_libraries $corner
}

# The shift scenes are made before their constraints are read, so that the
# port delays there find the scan clock's registers. The functional mode
# stays the mode of commands.
proc define_shift_scenes {} {
    set_mode func
    set_mode shift
    foreach corner $::scene_corners {
        define_scene shift_$corner -mode shift \
            -liberty [lmap library [get_libs *_${corner}_*] { get_name $library }]
    }
    set_mode func
}

proc read_mode_constraints {} {
    read_sdc -mode func $::root/constraints/$::level.func.sdc
    read_shift_constraints
}

proc read_shift_constraints {} {
    read_sdc -mode shift $::root/constraints/$::level.shift.sdc
    set_partition_shift_timing
}

# ============================================================================
# Partitions in shift
# ============================================================================
# In shift the top's core_clk tree carries scan_clk to the partitions'
# core_clk pins, which the partitions leave unused in that mode. The func
# arcs from those pins are cut in the shift scenes, so that the shift view's
# scan_clk arcs alone time the partitions there, as in sign-off.
#
# Hold checks at the partitions' scan_clk pins take 8 ps more than the
# constraints' 8 ps of uncertainty. The router's extraction gave the held
# lane inputs about 7 ps more hold slack than the sign-off command's
# extraction of the same layout.
set partition_shift_hold_uncertainty 16.0

# Flat timing across both levels takes the held decoder outputs' hold
# against a partition register, whose clock path shares only the scan_clk
# pin buffer with the decoder's registers, so the 5% derates on both clock
# paths count in full there. At the top the reference shares the core_clk
# tree and most of that is credited back, and flat hold came out 29 ps
# below the top's at FF. The decoder outputs are asked for that much more
# hold in shift, which their func setup slack (over 100 ps at SS) covers.
set decoder_shift_hold_margin 30.0

proc set_partition_shift_timing {} {
    set partitions [get_cells -quiet -filter "ref_name == comb_rp" *]
    if {![llength $partitions]} return
    set_mode shift
    set_disable_timing -from core_clk $partitions
    set_clock_uncertainty -hold $::partition_shift_hold_uncertainty \
        [get_pins -of_objects $partitions -filter "name == scan_clk"]
    set_output_delay {*}[at_mean_arrival scan_clk] -min -$::decoder_shift_hold_margin \
        [get_ports {dec_valid dec_data* dec_sop dec_eop dec_tag* dec_mask* dec_link_up}]
    set_mode func
}

proc scene_names {} {
    return [concat $::scene_corners [lmap corner $::scene_corners { string cat shift_ $corner }]]
}

# ============================================================================
# Reports
# ============================================================================
# Late arrival in ps of the rising clock edge at a pin, in one scene
proc late_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "late_arrival: no arrival of $clock at $pin in $scene"
    }
    return $late
}

# Mean of the late arrivals at a list of pins
proc mean_arrival {pins clock scene} {
    set arrivals [lmap pin $pins { late_arrival $pin $clock $scene }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Worst and total slack of each scene, setup and hold
proc report_scene_slacks {stage} {
    set stream [open $::build/reports/$stage.scenes.rpt w]
    puts $stream [format "%-10s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach scene [scene_names] {
        puts $stream [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
                          [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                          [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $stream
}

# Late arrival at the register clock pins of each functional clock, gates
# left out, in each functional scene
proc report_insertion {stage clocks} {
    set stream [open $::build/reports/$stage.insertion.rpt w]
    puts $stream [format "%-6s %-10s %6s %8s %8s %8s %8s" scene clock sinks min_ps mean_ps max_ps spread_ps]
    foreach scene $::scene_corners {
        foreach clock $clocks {
            set arrivals {}
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
                with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
                set head "([get_name [get_clocks $clock]] ^) r "
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                    error "report_insertion: no arrival of $clock at [get_full_name $pin] in $scene"
                }
                lappend arrivals $late
            }
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $stream [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $scene $clock [llength $arrivals] \
                              $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high \
                              [expr {$high - $low}]]
        }
    }
    close $stream
}
