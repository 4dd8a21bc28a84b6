# ----------------------------------------------------------------------------
# finish.tcl : partition fill, final database and extracted timing
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl

read_db [stage_file route odb]
set ::clock_tree_built 1
define_shift_scenes
read_mode_constraints
set_wire_parasitics

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Every row is filled end to end, as the rule deck wants. Decap cells are
# left out, since they can break spacing to the routed wires. Each
# threshold flavour gets the fill of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unpowered]} {
    error "finish: [llength $unpowered] supply pins on no net, such as [lindex $unpowered 0]"
}

# ============================================================================
# Scan chain trace
# ============================================================================
# Each chain is walked back from its scan_out pin through buffers and
# inverters to its scan_in pin. It must hold the stitched flops in their
# order, after all repairs, and be true from end to end.
set expected [dict create]
set stream [open $build/reports/scan_chains.order]
foreach line [split [read $stream] \n] {
    if {[scan $line "%d %d %s %s" chain position polarity name] == 4} {
        dict lappend expected $chain $name
    }
}
close $stream

proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$chain\]"} {
                return [list [lreverse $flops] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan trace: chain $chain stops at net [$net getName]"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops [$inst getName]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
            if {[string match *INV $kind]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan trace: chain $chain passes [$inst getName] ($master)"
        }
        if {$net eq "NULL" || [llength $flops] > 100000} {
            error "scan trace: chain $chain is open behind [$inst getName]"
        }
    }
}

set stream [open $build/reports/final.scan_trace.rpt w]
puts $stream [format "%-6s %7s %11s %s" chain flops inversions verdict]
set faults 0
foreach chain [lsort -integer [dict keys $expected]] {
    lassign [trace_chain $chain] flops inversions
    set verdict pass
    if {$flops ne [dict get $expected $chain]} {
        set verdict "fail: not the stitched order"
    } elseif {$inversions % 2} {
        set verdict "fail: inverting"
    }
    if {$verdict ne "pass"} { incr faults }
    puts $stream [format "%-6d %7d %11d %s" $chain [llength $flops] $inversions $verdict]
}
close $stream
if {$faults} {
    error "scan trace: $faults chains fail, see final.scan_trace.rpt"
}

save_stage final

# ============================================================================
# Extracted timing
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$level.spef
read_spef $build/final/$level.spef

report_scene_slacks final
report_clock_slacks final
report_flavours final
report_insertion final {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}

report_clock_skew -digits 1 > $build/reports/final.skew.rpt
foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 \
        -format full_clock_expanded > $build/reports/final.$scene.setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 \
        -format full_clock_expanded > $build/reports/final.$scene.hold.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
        > $build/reports/final.$scene.electrical.rpt
}
report_design_area > $build/reports/final.area.rpt

# ============================================================================
# Clock offset for the top
# ============================================================================
# Insertion of the registers that drive the core_clk outputs, from the
# core_clk pin in SS and from the scan_clk pin in shift_SS. The top delays
# scan_clk at the partition by the difference, and in shift it brings these
# registers to the top registers that take their outputs. Both pins are
# driven here as the top drives them, from a BUFx8: the constraints' BUFx4
# on every input gave the scan_clk pin a slow edge, 10 ps slower than this.
foreach mode {func shift} {
    set_mode $mode
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports {core_clk scan_clk}]
}
set_mode func
set output_pins {}
foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend output_pins [get_full_name $pin]
        }
    }
}
set output_pins [lsort -unique $output_pins]
if {[llength $output_pins] < 100} {
    error "finish: [llength $output_pins] registers drive the outputs"
}
set func_insertion [mean_arrival $output_pins core_clk SS]
set_mode shift
set shift_insertion [mean_arrival $output_pins scan_clk shift_SS]
set_mode func
set stream [open $build/final/$level.clock_offset w]
puts $stream [format "%.1f %.1f" $func_insertion $shift_insertion]
close $stream
