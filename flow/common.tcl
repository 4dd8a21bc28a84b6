# ----------------------------------------------------------------------------
# common.tcl : technology, libraries and procedures for every stage
# ----------------------------------------------------------------------------
# Runs are repeatable only with a fixed thread count.
set_thread_count 6
set stage_start [clock milliseconds]

set root     $::env(FLOW_ROOT)
set build    $::env(FLOW_BUILD)
set level    $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

source $root/tools/hooks.tcl

file mkdir $build/reports

# Macros of the top: the SRAM and the partition's abstract and timing view
proc read_macro_lefs {} {
    if {$::level ne "comb_top"} return
    read_lef $::platform/lef/fakeram7_256x256.lef
    read_lef $::root/build/comb_rp/views/comb_rp.lef
}

# The partition's view of each session: that of its one mode, or the library
# of both modes where scan shift scenes are timed too (corners.tcl)
set partition_view [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

proc read_macro_libraries {corner} {
    if {$::level ne "comb_top"} return
    read_liberty $::platform/lib/NLDM/fakeram7_256x256.lib
    switch $::partition_view {
        func    { read_liberty $::root/build/comb_rp/views/comb_rp_$corner.lib }
        modes   { read_liberty [write_partition_modes $corner] }
        default { read_liberty $::root/build/comb_rp/views/comb_rp_${::partition_view}_$corner.lib }
    }
}

# ============================================================================
# Partition view of both modes
# ============================================================================
# The timer takes a cell's arcs from the first library that holds the cell,
# and a scene's own library only lends tables to those arcs. The func view
# times the partition from core_clk and the lane clocks, the shift view from
# scan_clk alone, so a shift scene that names the shift view still had no
# scan_clk arc. Sessions with both modes therefore read one library of both:
# the func view with the shift view's timing groups added to each pin and its
# templates renamed. Each mode's constraints leave the other's clock pins
# without a clock, apart from core_clk in shift (see corners.tcl).
proc file_lines {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    return $lines
}

proc write_partition_modes {corner} {
    set views $::root/build/comb_rp/views
    set templates {}
    set groups [dict create]
    set clocks {}
    set pin ""
    set block {}
    foreach line [file_lines $views/comb_rp_shift_$corner.lib] {
        regsub -all {\mtemplate_([0-9]+)\M} $line {shift_template_\1} line
        if {[regexp {^  lu_table_template\(} $line]} {
            set block [list $line]
            continue
        }
        if {[llength $block]} {
            lappend block $line
            if {$line eq "  \}" && $pin eq ""} {
                lappend templates {*}$block
                set block {}
            } elseif {$line eq "      \}" && $pin ne ""} {
                dict lappend groups $pin {*}$block
                set block {}
            }
            continue
        }
        if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} continue
        if {$line eq "    \}"} {
            set pin ""
        } elseif {$pin ne "" && $line eq "      timing() \{"} {
            set block [list $line]
        } elseif {$pin ne "" && $line eq "      clock : true;"} {
            lappend clocks $pin
        }
    }

    set output {}
    set pin ""
    foreach line [file_lines $views/comb_rp_$corner.lib] {
        if {[regexp {^library \(comb_rp_} $line]} {
            set line "library (comb_rp_modes_$corner) \{"
        } elseif {[regexp {^  cell \(} $line]} {
            lappend output {*}$templates
        } elseif {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
        } elseif {$line eq "    \}" && $pin ne ""} {
            if {[dict exists $groups $pin]} {
                lappend output {*}[dict get $groups $pin]
                dict unset groups $pin
            }
            set pin ""
        } elseif {$line eq "      direction : input;" && $pin in $clocks} {
            lappend output $line "      clock : true;"
            continue
        } elseif {$line eq "      clock : true;" && $pin in $clocks} {
            continue
        }
        lappend output $line
    }
    if {[dict size $groups]} {
        error "write_partition_modes: shift pins missing from the func view: [dict keys $groups]"
    }

    file mkdir $::build/liberty
    set file $::build/liberty/comb_rp_modes_$corner.lib
    set stream [open $file w]
    puts -nonewline $stream [join $output \n]
    close $stream
    return $file
}

# ============================================================================
# Technology and cells
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_macro_lefs

# Standard cells of one corner (SS, TT or FF), in all three threshold flavours.
proc read_cell_libraries {corner} {
    set lib_dir $::platform/lib/NLDM
    foreach vt {L SL R} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_macro_libraries $corner
}

# Cells that repair may not use: tiny drives, flops without a scan twin and
# cells that only scan insertion or the RTL place.
proc bar_cells {} {
    set_dont_use {
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
    }
}

# ============================================================================
# Repair
# ============================================================================
# Electrical repair keeps 10% of each Liberty slew and capacitance limit in
# hand, below the limits that sign-off reads. It also takes in the nets of
# ports under case analysis (scan_mode, scan_en), which it would otherwise
# leave with all their loads on one driver.
proc repair_electrical {} {
    repair_design_all_ports 10 10
}

proc is_buffer_master {master} {
    set cell [get_lib_cells -quiet */$master]
    expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}
}

proc is_inverter_master {master} {
    set cell [get_lib_cells -quiet */$master]
    expr {$cell ne "" && [get_property [lindex $cell 0] is_inverter]}
}

# Setup repair can leave a buffer or inverter whose output drives nothing
# (one inverter in each partition). Those go after each repair, and so do
# the repeaters that fed only them.
proc remove_unloaded_repeaters {} {
    set block [ord::get_db_block]
    set repeater [dict create]
    set removed 0
    while 1 {
        set unloaded {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $repeater $master]} {
                dict set repeater $master [expr {[is_buffer_master $master] || [is_inverter_master $master]}]
            }
            if {![dict get $repeater $master]} continue
            set output [$inst getFirstOutput]
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            set loads 0
            if {$net ne "NULL"} {
                incr loads [llength [$net getBTerms]]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
            }
            if {$loads == 0} {
                lappend unloaded [list $inst $net]
            }
        }
        if {![llength $unloaded]} break
        foreach item $unloaded {
            lassign $item inst net
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "remove_unloaded_repeaters: $removed cells"
}

# Wire parasitics for estimates before extraction
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    # the platform's clock wire value is far above M5's
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Stage procedures
# ============================================================================
proc read_constraints {mode} {
    read_sdc $::root/constraints/$::level.$mode.sdc
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# build/LEVEL/STAGE/LEVEL.odb and .def
proc stage_file {stage suffix} {
    return $::build/$stage/$::level.$suffix
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
    set stream [open $::build/reports/$stage.runtime w]
    puts $stream [format "%s %.1f s" $stage [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
    close $stream
}

# Cells by threshold flavour; SLVT may hold a quarter of them at most.
proc report_flavours {stage} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set stream [open $::build/reports/$stage.flavours.rpt w]
    dict for {flavour count} $counts {
        puts $stream [format "%-3s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $stream
}

proc value_of {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

# One line per capture clock: worst setup slack, total negative slack and
# failing endpoints
proc report_clock_slacks {stage} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    set total {}
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set clock [get_name [get_property $path endpoint_clock]]
        dict incr failing $clock
        dict set total $clock [expr {[value_of $total $clock] + [get_property $path slack]}]
    }
    set stream [open $::build/reports/$stage.clocks.rpt w]
    puts $stream [format "%-12s %10s %12s %9s" clock worst_ps tns_ps failing]
    foreach clock [lsort -dictionary [dict keys $worst]] {
        puts $stream [format "%-12s %10.1f %12.1f %9d" $clock [dict get $worst $clock] \
                          [value_of $total $clock] [value_of $failing $clock]]
    }
    close $stream
}
