# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels from SPEF
# ----------------------------------------------------------------------------
# Run in the router's timer. Inputs by environment:
#   FLAT_TOP_NETLIST, FLAT_TOP_SPEF  routed top netlist and its parasitics
#   FLAT_RP_NETLIST,  FLAT_RP_SPEF   routed partition netlist and its
#                                    parasitics, read for every copy
#   FLAT_MODES    modes (default func shift), constraints/comb_top.MODE.sdc
#   FLAT_CORNERS  corners (default SS TT FF)
#   FLAT_BUDGETS  1 adds the time on each side of the partition pins at
#                 func SS, beside the port budgets
# ASAP7 has one set of extraction rules, so each SPEF serves every corner.
# Each mode and corner is timed in a session of its own, which this script
# starts again with FLAT_SESSION set.
set_thread_count 3

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts $message
    puts FAIL
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set modes   [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {SS TT FF}]
set budgets [expr {[setting FLAT_BUDGETS 0] eq "1"}]

# Port groups and partition shares of Partition Port Budgets, section 3.2
set budget_groups {
    outputs {output 180 {hdr_req hdr_carrier hdr_slot hdr_cb_index hdr_length_m1 op_* evt_*}}
    inputs  {input  458 {hdr_ack hdr_accept hdr_entry op_slot cfg_enable core_rst_n}}
}

# ============================================================================
# Inputs
# ============================================================================
set missing {}
foreach variable {FLAT_TOP_NETLIST FLAT_RP_NETLIST FLAT_TOP_SPEF FLAT_RP_SPEF} {
    set file [setting $variable ""]
    if {$file eq ""} {
        lappend missing "$variable not given"
    } elseif {![file readable $file]} {
        lappend missing "$file not found ($variable)"
    }
}
if {[llength $missing] != 0} {
    foreach line $missing { puts $line }
    fail "flat timing needs both routed netlists and their SPEF; none is timed before routing"
}
foreach mode $modes {
    if {![file readable $root/constraints/comb_top.$mode.sdc]} {
        fail "constraints/comb_top.$mode.sdc not found"
    }
}
if {$budgets && ([lsearch -exact $modes func] < 0 || [lsearch -exact $corners SS] < 0)} {
    fail "FLAT_BUDGETS measures the budgets in func mode at SS, which FLAT_MODES or FLAT_CORNERS leaves out"
}

# ============================================================================
# Budgets at the partition pins
# ============================================================================
proc instance_of {pin} {
    return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc side_of {copy pin} {
    if {[string match $copy/* $pin]} {
        return partition
    }
    return top
}

# Paths of the timer's JSON report, times in ps
proc read_json_paths {file} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    file delete $file

    set paths {}
    set path {}
    set section none
    set pin {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^"(source_clock_path|source_path|target_clock_path)": \[$} $line -> section]} {
            dict set path $section {}
            continue
        }
        if {[regexp {^"pin": "(.*)",?$} $line -> pin]} {
            continue
        }
        if {[regexp {^"(startpoint|endpoint|(source|target)_clock_edge)": "(.*)",?$} $line -> key - value]} {
            dict set path $key $value
            continue
        }
        if {[regexp {^"(arrival|crpr|margin|slack)": ([^,]*),?$} $line -> key value]} {
            if {![string is double -strict $value]} {
                fail "$key '$value' in the path report is no number"
            }
            set value [expr {$value * 1e12}]
            if {$key eq "arrival"} {
                dict lappend path $section [list $pin $value]
            } else {
                dict set path $key $value
            }
            if {$key eq "slack"} {
                lappend paths $path
                set path {}
                set section none
            }
        }
    }
    return $paths
}

# Worst core_clk setup path through the pins, split at the copy's boundary.
# Every arc counts to the side of the pin it leaves, so the wire across the
# partition pin belongs to the side that drives it. The launching side starts
# at the launch register's clock pin. The capturing side also carries the
# setup time and the clock skew less reconvergence pessimism, which makes the
# two sides, the slack and the uncertainty add up to the period.
proc budget_split {copy group pins} {
    set clock [get_clocks core_clk]
    report_checks -from $clock -through $pins -to $clock -path_delay max -format json > $::report_file
    set paths [read_json_paths $::report_file]
    if {[llength $paths] == 0} {
        fail "no core_clk setup path through the $group of $copy"
    }

    set worst {}
    foreach path $paths {
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    foreach key {startpoint endpoint source_clock_edge target_clock_edge source_clock_path source_path
                 target_clock_path crpr margin slack} {
        if {![dict exists $worst $key] || [llength [dict get $worst $key]] == 0} {
            fail "$copy $group: no $key in the path report"
        }
    }

    dict with worst {
        if {$source_clock_edge ne $target_clock_edge} {
            fail "$copy $group: worst path runs from the $source_clock_edge to the $target_clock_edge edge\
                  of core_clk, where the budgets split a full cycle"
        }
        lassign [lindex $source_clock_path end] launch_pin launch_arrival
        lassign [lindex $target_clock_path end] capture_pin capture_arrival
        if {[instance_of $launch_pin] ne [instance_of $startpoint]} {
            fail "$copy $group: no launch clock pin for $startpoint in the path report"
        }
        if {[instance_of $capture_pin] ne [instance_of $endpoint]} {
            fail "$copy $group: no capture clock pin for $endpoint in the path report"
        }
        if {[lindex $source_path 0 0] ne $startpoint || [lindex $source_path end 0] ne $endpoint} {
            fail "$copy $group: data path from $startpoint to $endpoint not found in the path report"
        }

        set spent(partition) 0.0
        set spent(top) 0.0
        set points [linsert $source_path 0 [list $launch_pin $launch_arrival]]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set side [side_of $copy [lindex $from 0]]
            set spent($side) [expr {$spent($side) + [lindex $to 1] - [lindex $from 1]}]
        }
        set sides [lsort -unique [lmap point $points {side_of $copy [lindex $point 0]}]]
        if {[llength $sides] != 2} {
            fail "$copy $group: worst path from $startpoint to $endpoint stays in the $sides"
        }

        set side [side_of $copy $endpoint]
        set spent($side) [expr {$spent($side) + $margin - $crpr + $launch_arrival - $capture_arrival}]
    }
    return [list $spent(partition) $spent(top) [dict get $worst slack]]
}

proc measure_budgets {partitions} {
    set copies [lsort -dictionary [lmap partition $partitions {get_full_name $partition}]]
    dict for {group spec} $::budget_groups {
        foreach copy $copies {
            set direction [lindex $spec 0]
            set pins {}
            foreach port [lindex $spec 2] {
                set matched [get_pins -quiet -filter "direction == $direction" $copy/$port]
                if {[llength $matched] == 0} {
                    fail "$copy/$port matches no $direction pin"
                }
                lappend pins {*}$matched
            }
            lassign [budget_split $copy $group $pins] partition top slack
            puts "FLATDATA budget $group $copy $partition $top $slack"
        }
    }
}

# ============================================================================
# One mode at one corner
# ============================================================================
proc run_session {mode corner} {
    global platform root

    set lib_dir $platform/lib/NLDM
    foreach vt {L SL R} {
        foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty $lib_dir/fakeram7_256x256.lib

    # the partition first, so that the top links its copies to the netlist
    read_verilog $::env(FLAT_RP_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design comb_top

    set partitions [get_cells -filter "ref_name == comb_rp" *]
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] copies of comb_rp linked, 4 expected"
    }
    foreach partition $partitions {
        if {[get_property $partition is_hierarchical] != 1} {
            fail "[get_full_name $partition] is not linked to the partition netlist"
        }
    }

    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_RP_SPEF)
    }

    # Port budgets count from the mean arrival of the built tree, which the
    # constraints measure only when told that the tree is built.
    set ::clock_tree_built 1
    read_sdc $root/constraints/comb_top.$mode.sdc

    # The partition's own bounds on its lane and core_clk crossings, under the
    # top's clock names: lanes 4p to 4p+3 enter copy u_rp<p>.
    if {[llength [get_clocks -quiet core_clk]] != 0} {
        foreach lane_clock [get_clocks -quiet lane*_clk] {
            set core_clock [get_clocks core_clk]
            set_max_delay 600 -ignore_clock_latency -from $lane_clock -to $core_clock
            set_max_delay 600 -ignore_clock_latency -from $core_clock -to $lane_clock
            set_false_path -hold -from $lane_clock -to $core_clock
            set_false_path -hold -from $core_clock -to $lane_clock
        }
    }
    set_propagated_clock [all_clocks]

    # Every driver with a load must carry extracted parasitics, wholly. A
    # driver whose net has no other pin (an unused adder output) has no wire,
    # so no SPEF names it; those are counted apart.
    report_parasitic_annotation -report_unannotated > $::report_file
    set stream [open $::report_file]
    set annotation [read $stream]
    close $stream
    file delete $::report_file
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "parasitic annotation report not understood:\n$annotation"
    }
    set unannotated 0
    set loadless 0
    set pins 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "parasitic annotation report names $name, which is no pin"
        }
        incr pins
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} {
            incr loadless
        } else {
            incr unannotated
        }
    }
    if {$pins != $listed + $partial} {
        fail "parasitic annotation report lists $pins pins for [expr {$listed + $partial}] drivers"
    }

    foreach side {max min} {
        set slack($side) [worst_slack -$side]
        if {![string is double -strict $slack($side)]} {
            fail "no $side slack in $mode $corner"
        }
        set failing($side) [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
                                         -endpoint_path_count 1 -slack_max 0]]
    }
    puts "FLATDATA row $mode $corner $slack(max) $failing(max) $slack(min) $failing(min) $unannotated $loadless"

    if {$::budgets && $mode eq "func" && $corner eq "SS"} {
        measure_budgets $partitions
    }
}

set report_file [file join [setting TMPDIR /tmp] flat_timing.[pid].rpt]

if {[info exists ::env(FLAT_SESSION)]} {
    run_session {*}$::env(FLAT_SESSION)
    exit 0
}

# ============================================================================
# Sessions and table
# ============================================================================
set rows {}
set budget_rows {}
set verdict PASS
foreach mode $modes {
    foreach corner $corners {
        set ::env(FLAT_SESSION) [list $mode $corner]
        set failed [catch {exec [info nameofexecutable] -exit -no_splash -threads 3 [info script] 2>@1} output]
        unset ::env(FLAT_SESSION)
        set lines [split $output "\n"]
        set data [lsearch -all -inline -glob $lines "FLATDATA row $mode $corner *"]
        if {$failed || [llength $data] != 1} {
            puts "session $mode $corner ended early:"
            foreach line [lrange $lines end-5 end] { puts "  $line" }
            puts FAIL
            exit 1
        }
        lassign [lrange [lindex $data 0] 2 end] mode corner setup setup_failing hold hold_failing unannotated loadless
        set result PASS
        if {$setup < 0 || $hold < 0 || $unannotated != 0} {
            set result FAIL
            set verdict FAIL
        }
        lappend rows [format "%-6s %-6s %10.1f %8d %10.1f %8d %11d %8d  %s" $mode $corner $setup \
                          $setup_failing $hold $hold_failing $unannotated $loadless $result]

        if {$budgets && $mode eq "func" && $corner eq "SS"} {
            set budget_data [lsearch -all -inline -glob $lines "FLATDATA budget *"]
            set expected [expr {[dict size $budget_groups] * 4}]
            if {[llength $budget_data] != $expected} {
                fail "session func SS gave [llength $budget_data] budget lines, $expected expected"
            }
            foreach line $budget_data {
                lassign [lrange $line 2 end] group copy partition top slack
                lappend budget_rows [format "%-8s %-6s %10.1f %10.1f %8.1f %8d" $group $copy $partition $top \
                                         $slack [lindex [dict get $budget_groups $group] 1]]
            }
        }
    }
}

puts "top       $env(FLAT_TOP_NETLIST), $env(FLAT_TOP_SPEF)"
puts "partition $env(FLAT_RP_NETLIST), $env(FLAT_RP_SPEF) (each copy)"
puts ""
puts [format "%-6s %-6s %10s %8s %10s %8s %11s %8s  %s" mode corner setup_wns failing hold_wns failing unannotated loadless result]
foreach row $rows { puts $row }
puts ""
puts "slack in ps, clocks propagated; lane to core_clk crossings bounded at 600 ps as in the partition"
puts "loadless: drivers whose net has no other pin, which carry no wire and no parasitics"
if {$budgets} {
    puts ""
    puts [format "%-8s %-6s %10s %10s %8s %8s" group copy partition top slack share]
    foreach row $budget_rows { puts $row }
    puts ""
    puts "ps on the worst core_clk setup path through each group of partition pins at func SS"
    puts "partition and top side, slack and uncertainty add up to the period"
    puts "share: the partition's side of the split at the pins"
}
puts $verdict
if {$verdict ne "PASS"} {
    exit 1
}
