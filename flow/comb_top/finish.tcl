# ----------------------------------------------------------------------------
# finish.tcl : top fill, scan trace, final database and timing
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl
source $root/flow/comb_top/clocks.tcl

read_db [stage_file eco odb]
set ::clock_tree_built 1
define_top_shift_scenes
set_top_wire_parasitics

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Every row is filled end to end, without decap cells, as in the partition.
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
# The top's own chains are walked back from their scan_out pins through
# buffers and inverters to their scan_in pins: each must hold the stitched
# flops in their order, after all repairs, and be true end to end. Chains 0
# to 31 must pass from the top's pins to the partitions' pins and back
# through buffers and inverter pairs alone.
set expected [dict create]
set stream [open $build/reports/scan_chains.order]
foreach line [split [read $stream] \n] {
    if {[scan $line "%d %d %s %s" chain position polarity name] == 4} {
        dict lappend expected $chain $name
    }
}
close $stream

# Driver of a net behind buffers and inverters: {iterm inversions net},
# the iterm NULL where a port or nothing drives the last net
proc driver_behind {net} {
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list NULL $inversions $net]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
            return [list $driver $inversions $net]
        }
        if {[string match *INV $kind]} { incr inversions }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return [list NULL $inversions $net]
        }
        set net $input
    }
}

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
        lassign [driver_behind $net] driver passed net
        incr inversions $passed
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} {
                    return [list [lreverse $flops] $inversions]
                }
            }
            error "scan trace: chain $chain stops at net [$net getName]"
        }
        set inst [$driver getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "scan trace: chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
        }
        lappend flops [$inst getName]
        incr inversions
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || [llength $flops] > 100000} {
            error "scan trace: chain $chain is open behind [$inst getName]"
        }
    }
}

# Loads reached from a net through buffers and inverters: {iterm inversions}
proc loads_ahead {net inversions} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
            set next [expr {[string match *INV $kind] ? $inversions + 1 : $inversions}]
            lappend loads {*}[loads_ahead [[[$iterm getInst] findITerm Y] getNet] $next]
        } else {
            lappend loads [list $iterm $inversions]
        }
    }
    return $loads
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

for {set chain 0} {$chain < 32} {incr chain} {
    set partition "u_rp[expr {$chain / 8}]"
    set pin [expr {$chain % 8}]
    set verdict pass
    set loads [loads_ahead [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    if {[llength $loads] != 1} {
        set verdict "fail: scan_in reaches [llength $loads] pins"
    } else {
        lassign [lindex $loads 0] iterm inversions
        if {[[$iterm getInst] getName] ne $partition || [[$iterm getMTerm] getName] ne "scan_in\[$pin\]"
            || $inversions % 2} {
            set verdict "fail: scan_in reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [driver_behind [[$block findBTerm "scan_out\[$chain\]"] getNet]] driver inversions net
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $partition
        || [[$driver getMTerm] getName] ne "scan_out\[$pin\]" || $inversions % 2} {
        set verdict "fail: scan_out not driven by $partition/scan_out\[$pin\] through buffers"
    }
    if {$verdict ne "pass"} { incr faults }
    puts $stream [format "%-6d %7s %11s %s" $chain $partition/$pin - $verdict]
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

# The reference registers of the port delays are picked on the extracted
# wires, as in sign-off. The constraints' output loads take effect only on
# parasitics read after them, so the SPEF is read again.
#
# The final timing is that of the constraints alone, without the hold
# margins that the repair stages add in shift (corners.tcl). The partitions'
# func arcs are cut in shift, as there.
read_spef $build/final/$level.spef
read_sdc -mode func $root/constraints/$level.func.sdc
read_sdc -mode shift $root/constraints/$level.shift.sdc
set_mode shift
set_disable_timing -from core_clk [get_cells -filter "ref_name == comb_rp" *]
set_mode func
read_spef $build/final/$level.spef

report_scene_slacks final
report_clock_slacks final
report_flavours final
report_top_clocks final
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

# Hold into the partitions in shift, the held lane inputs among them
set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == comb_rp" *] -filter "direction == input"]
set_mode shift
foreach corner $scene_corners {
    report_checks -scenes shift_$corner -path_delay min -to $partition_inputs -group_path_count 8 \
        -endpoint_path_count 1 -format full_clock_expanded > $build/reports/final.shift_$corner.partitions.rpt
}
set_mode func
