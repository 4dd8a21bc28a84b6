# ----------------------------------------------------------------------------
# eco.tcl : top slew repair on the routed database
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl
source $root/flow/comb_top/clocks.tcl

read_db [stage_file route odb]
set ::clock_tree_built 1
define_top_shift_scenes
set_top_wire_parasitics
bar_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Pins over the limit
# ============================================================================
# slew_check.tcl lists the load pins above 90% of the slew limit on the
# sign-off extraction, with the driver of each net.
set loads [dict create]
set stream [open $build/eco/slew.list]
foreach line [lrange [split [read $stream] \n] 1 end] {
    if {[string trim $line] eq ""} continue
    lassign $line load driver limit slew
    if {$driver eq "port"} {
        error "slew ECO: $load is driven by a port, which no buffer here can mend"
    }
    dict lappend loads $driver $load
}
close $stream

set report [open $build/reports/eco.slew.rpt w]
puts $report [format "%-24s %-40s %5s %s" buffer driver loads wire_um]

# ============================================================================
# Buffers half way along each net
# ============================================================================
# Each net's far loads go behind one buffer placed half way from the driver
# to their centre, which halves the wire that either drive sees. Every
# other cell is locked, so only the new buffers are legalized.
if {[dict size $loads]} {
    global_route -start_incremental

    set number 0
    dict for {driver pins} $loads {
        lassign [split $driver /] driver_inst driver_pin
        set start [iterm_point [[$block findInst $driver_inst] findITerm $driver_pin]]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [split $pin /] inst_name pin_name
            lassign [iterm_point [[$block findInst $inst_name] findITerm $pin_name]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set end [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        set middle [list [expr {([lindex $start 0] + [lindex $end 0]) / 2.0 / $dbu}] \
                         [expr {([lindex $start 1] + [lindex $end 1]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] -location $middle \
            -buffer_name slew_eco_$number -net_name slew_eco_net_$number
        puts $report [format "%-24s %-40s %5d %.1f" slew_eco_$number $driver [llength $pins] \
            [microns_between $start $end]]
        incr number
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_eco_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    unroute_cells slew_eco_*
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build/reports/eco.drc.rpt \
        -verbose 1
}
close $report

save_stage eco
