# ----------------------------------------------------------------------------
# held_ports.tcl : slack of each top port, top view and flat
# ----------------------------------------------------------------------------
# Run in the router's timer. Inputs by environment:
#   HELD_TOP_DESIGN, HELD_TOP_SPEF   routed top database and its parasitics
#   HELD_RP_VIEWS                    folder of the partition's timing views
#   HELD_TOP_NETLIST                 routed top netlist (flat view)
#   HELD_RP_NETLIST, HELD_RP_SPEF    routed partition netlist and parasitics
#   HELD_OUTPUT                      folder for one slack file a session
#   HELD_MARGIN                      least hold slack in ps of a held port in
#                                    shift (default 5)
#   HELD_VIEWS, HELD_MODES, HELD_CORNERS  default top flat, func shift, SS TT FF
# The top view reads the partition as a macro, with its func view in func and
# its shift view in shift; the flat view reads the partition netlist for each
# copy. Each view, mode and corner is timed in a session of its own.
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

set views   [setting HELD_VIEWS {top flat}]
set modes   [setting HELD_MODES {func shift}]
set corners [setting HELD_CORNERS {SS TT FF}]
set margin  [setting HELD_MARGIN 5]
set output  [setting HELD_OUTPUT ""]

# Port groups of the record, in this order; a port joins the first that
# matches it. Scan ports are timed and listed, but are not held.
set groups {
    lanes_rp0   {lane0_data* lane0_valid lane1_data* lane1_valid lane2_data* lane2_valid lane3_data* lane3_valid}
    lanes_rp1   {lane4_data* lane4_valid lane5_data* lane5_valid lane6_data* lane6_valid lane7_data* lane7_valid}
    lanes_rp2   {lane8_data* lane8_valid lane9_data* lane9_valid lane10_data* lane10_valid lane11_data* lane11_valid}
    lanes_rp3   {lane12_data* lane12_valid lane13_data* lane13_valid lane14_data* lane14_valid lane15_data* lane15_valid}
    resets      {core_rst_n cfg_rst_n lane*_rst_n}
    frame_timer {ft_*}
    axi         {s_axi_*}
    decoder     {dec_*}
    scan        {scan_en scan_in* scan_out*}
}

# ============================================================================
# Inputs
# ============================================================================
set needed {}
if {"top" in $views} {
    lappend needed HELD_TOP_DESIGN HELD_TOP_SPEF HELD_RP_VIEWS
}
if {"flat" in $views} {
    lappend needed HELD_TOP_NETLIST HELD_TOP_SPEF HELD_RP_NETLIST HELD_RP_SPEF
}
set missing {}
if {$output eq ""} {
    lappend missing "HELD_OUTPUT not given"
}
foreach variable [lsort -unique $needed] {
    set file [setting $variable ""]
    if {$file eq ""} {
        lappend missing "$variable not given"
    } elseif {![file readable $file]} {
        lappend missing "$file not found ($variable)"
    }
}
if {[llength $missing]} {
    foreach line $missing { puts $line }
    fail "held port timing needs the routed layouts"
}

# ============================================================================
# One view, mode and corner
# ============================================================================
# The clock gate's output arcs hold a condition on ENA and SE, under which
# the timer passes no rising edge once case analysis holds SE at 1, as in
# shift, and the gated registers would go untimed. The sessions read a copy
# of the register libraries without that condition, made at run time.
proc gate_library {vt corner} {
    return $::output/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

proc write_gate_libraries {} {
    file mkdir $::output/liberty
    foreach corner $::corners {
        foreach vt {L SL R} {
            set stream [open $::platform/lib/NLDM/[file tail [gate_library $vt $corner]]]
            set text [read $stream]
            close $stream
            set removed [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {$removed == 0} {
                fail "no clock gate condition found in the ${vt}VT $corner register library"
            }
            set stream [open [gate_library $vt $corner] w]
            puts -nonewline $stream $text
            close $stream
        }
    }
}

proc read_cells {corner} {
    set lib_dir $::platform/lib/NLDM
    foreach vt {L SL R} {
        foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$name
        }
        read_liberty [gate_library $vt $corner]
    }
    read_liberty $lib_dir/fakeram7_256x256.lib
}

proc read_layout {view mode corner} {
    if {$view eq "top"} {
        set suffix [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
        read_liberty $::env(HELD_RP_VIEWS)/comb_rp_$suffix.lib
        read_db $::env(HELD_TOP_DESIGN)
        read_spef $::env(HELD_TOP_SPEF)
        return
    }
    read_verilog $::env(HELD_RP_NETLIST)
    read_verilog $::env(HELD_TOP_NETLIST)
    link_design comb_top
    set partitions [get_cells -filter "ref_name == comb_rp" *]
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] copies of comb_rp linked, 4 expected"
    }
    read_spef $::env(HELD_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(HELD_RP_SPEF)
    }
}

# Worst slack of the paths from an input or to an output, in ps; "none"
# where no path is timed
proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        fail "[get_full_name $port]: slack '$slack' is no number"
    }
    return [format %.2f $slack]
}

proc run_session {view mode corner} {
    read_cells $corner
    read_layout $view $mode $corner

    set ::clock_tree_built 1
    read_sdc $::root/constraints/comb_top.$mode.sdc
    if {$view eq "flat" && $mode eq "func"} {
        foreach lane_clock [get_clocks -quiet lane*_clk] {
            set core_clock [get_clocks core_clk]
            set_max_delay 600 -ignore_clock_latency -from $lane_clock -to $core_clock
            set_max_delay 600 -ignore_clock_latency -from $core_clock -to $lane_clock
            set_false_path -hold -from $lane_clock -to $core_clock
            set_false_path -hold -from $core_clock -to $lane_clock
        }
    }
    set_propagated_clock [all_clocks]

    set stream [open $::output/$view.$mode.$corner.tsv w]
    puts $stream "port\tgroup\tdirection\thold_ps\tsetup_ps"
    set seen {}
    dict for {group patterns} $::groups {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {[dict exists $seen $name] || [get_property $port direction] ni {input output}} continue
            if {[llength [get_clocks -quiet $name]]} continue
            dict set seen $name 1
            puts $stream [join [list $name $group [get_property $port direction] [port_slack $port min] \
                                    [port_slack $port max]] \t]
        }
    }
    close $stream
    puts "HELDDATA session $view $mode $corner [dict size $seen]"
}

if {[info exists ::env(HELD_SESSION)]} {
    run_session {*}$::env(HELD_SESSION)
    exit 0
}

# ============================================================================
# Sessions
# ============================================================================
file mkdir $output
write_gate_libraries
foreach view $views {
    foreach mode $modes {
        foreach corner $corners {
            set ::env(HELD_SESSION) [list $view $mode $corner]
            set failed [catch {exec [info nameofexecutable] -exit -no_splash -threads 3 [info script] 2>@1} text]
            unset ::env(HELD_SESSION)
            set lines [split $text "\n"]
            if {$failed || [llength [lsearch -all -glob $lines "HELDDATA session $view $mode $corner *"]] != 1} {
                puts "session $view $mode $corner ended early:"
                foreach line [lrange $lines end-5 end] { puts "  $line" }
                fail "held port timing incomplete"
            }
        }
    }
}

# ============================================================================
# Table
# ============================================================================
# Worst hold and setup slack of each group, held ports against the margin in
# shift and against zero in func.
proc read_slacks {file} {
    set stream [open $file]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    return [lmap line $lines { split $line \t }]
}

proc worst {values} {
    set numbers [lsearch -all -inline -not -exact $values none]
    if {[llength $numbers] == 0} {
        return none
    }
    return [tcl::mathfunc::min {*}$numbers]
}

set verdict PASS
set misses {}
puts [format "%-5s %-6s %-6s %-12s %6s %6s %10s %-22s %10s" view mode corner group ports untimed hold_ps worst_hold setup_ps]
foreach view $views {
    foreach mode $modes {
        foreach corner $corners {
            set rows [read_slacks $output/$view.$mode.$corner.tsv]
            dict for {group patterns} $groups {
                set members [lsearch -all -inline -index 1 -exact $rows $group]
                if {[llength $members] == 0} continue
                set holds [lmap row $members { lindex $row 3 }]
                set setups [lmap row $members { lindex $row 4 }]
                set untimed [llength [lsearch -all -exact $holds none]]
                set hold [worst $holds]
                set worst_port -
                if {$hold ne "none"} {
                    set worst_port [lindex [lsearch -inline -index 3 -exact $members [format %.2f $hold]] 0]
                }
                set setup [worst $setups]
                puts [format "%-5s %-6s %-6s %-12s %6d %6d %10s %-22s %10s" $view $mode $corner $group \
                          [llength $members] $untimed $hold $worst_port $setup]

                set least [expr {$mode eq "shift" && $group ne "scan" ? $margin : 0}]
                foreach row $members {
                    lassign $row port - - hold setup
                    if {$hold ne "none" && $hold < $least} {
                        lappend misses "$view $mode $corner $port hold $hold ps, least $least"
                    }
                    if {$setup ne "none" && $setup < 0} {
                        lappend misses "$view $mode $corner $port setup $setup ps"
                    }
                }
            }
        }
    }
}
puts ""
puts "slack in ps, clocks propagated; held ports need $margin ps of hold slack in shift, every port 0 in func"
puts "untimed: ports without a timed path in that mode (constant outputs, clocks held by case analysis)"
foreach miss $misses {
    puts "MISS $miss"
}
if {[llength $misses]} {
    set verdict FAIL
}
puts $verdict
if {$verdict ne "PASS"} {
    exit 1
}
