# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew against the targets
# ----------------------------------------------------------------------------
# Run in the router's timer. Inputs by environment (either level or both):
#   CLOCK_RP_DESIGN   partition database (.odb) or DEF (.def)
#   CLOCK_TOP_DESIGN  top database (.odb) or DEF (.def)
#   CLOCK_RP_SPEF, CLOCK_TOP_SPEF  extracted parasitics where they exist;
#                     otherwise wires are estimated from the placement
#   CLOCK_RP_SDC, CLOCK_TOP_SDC    constraint files, read in order (default
#                     constraints/LEVEL.func.sdc)
#   CLOCK_RP_VIEWS    folder of the partition's LEF and Liberty views, for the
#                     top (default build/comb_rp/views)
#   CLOCK_CORNERS     corners (default SS FF)
# Each level and corner is timed in a session of its own, which this script
# starts again with CLOCK_SESSION set.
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

# ============================================================================
# Targets
# ============================================================================
# Insertion delay and skew in ps by level and clock; "-" is reported only.
# The core tree is budgeted 300 ps from the top's pin to each partition pin
# and 250 ps inside the partition, 650 ps and 120 ps of skew in all.
set level_clocks(comb_rp)  {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set level_clocks(comb_top) {core_clk cfg_clk}

set clock_targets [dict create \
    comb_rp,core_clk          {250 120} \
    comb_rp,lane*_clk         {380  60} \
    comb_top,core_clk         {650 120} \
    comb_top,core_clk,pins    {300   -} \
    comb_top,cfg_clk          {-     -} \
    flat,core_clk             {650 120}]

proc target {key} {
    dict for {pattern limits} $::clock_targets {
        if {[string match $pattern $key]} {
            return $limits
        }
    }
    fail "no target for $key"
}

# ============================================================================
# One level at one corner
# ============================================================================
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc master_kind {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::master_kinds($master)]} {
        set cell [get_cells -quiet [plain_name [$inst getName]]]
        if {$cell eq ""} {
            fail "instance [$inst getName] not found by the timer"
        }
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set ::master_kinds($master) tree
        } elseif {[get_property $cell is_clock_gate]} {
            set ::master_kinds($master) pass
        } elseif {[get_property $cell is_sequential] || [get_property $cell is_macro]
                  || [get_property $cell is_memory] || [[$inst getMaster] isBlock]} {
            set ::master_kinds($master) sink
        } else {
            set ::master_kinds($master) pass
        }
    }
    return $::master_kinds($master)
}

# Walks a clock from its source port through buffers, inverters, clock gates
# and muxes to the clock pins of registers and macros.
proc clock_network {clock_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        fail "[$block getName] has no port $clock_name"
    }
    set sinks {}
    set tree 0
    set bare 0
    set fanout 0
    set queue [list [list [$bterm getNet] 0]]
    array set seen {}
    while {[llength $queue] != 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set kind [master_kind $inst]
            if {$kind eq "sink"} {
                lappend sinks [list [plain_name [$inst getName]] [[$iterm getMTerm] getName] \
                                   [[$inst getMaster] getName]]
                if {$depth == 0} { incr bare }
                continue
            }
            set next [expr {$kind eq "tree" ? $depth + 1 : $depth}]
            if {$kind eq "tree"} { incr tree }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $next]
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    return [dict create sinks $sinks tree $tree bare $bare fanout $fanout]
}

proc run_session {level corner} {
    global platform root

    set design_file [setting [expr {$level eq "comb_rp" ? "CLOCK_RP_DESIGN" : "CLOCK_TOP_DESIGN"}] ""]
    set spef        [setting [expr {$level eq "comb_rp" ? "CLOCK_RP_SPEF" : "CLOCK_TOP_SPEF"}] ""]
    set sdc_files   [setting [expr {$level eq "comb_rp" ? "CLOCK_RP_SDC" : "CLOCK_TOP_SDC"}] \
                         $root/constraints/$level.func.sdc]
    set views       [setting CLOCK_RP_VIEWS $root/build/comb_rp/views]

    set lib_dir $platform/lib/NLDM
    set libraries {}
    foreach vt {L SL R} {
        foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            lappend libraries $lib_dir/asap7sc7p5t_$name
        }
    }
    if {$level eq "comb_top"} {
        lappend libraries $lib_dir/fakeram7_256x256.lib $views/comb_rp_$corner.lib
    }
    foreach library $libraries {
        if {![file readable $library]} {
            fail "library $library not found"
        }
        read_liberty $library
    }

    if {[string match *.def $design_file]} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L SL R} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        if {$level eq "comb_top"} {
            read_lef $platform/lef/fakeram7_256x256.lef
            read_lef $views/comb_rp.lef
        }
        read_def $design_file
    } else {
        read_db $design_file
    }
    foreach sdc $sdc_files {
        if {![file readable $sdc]} {
            fail "constraints $sdc not found"
        }
        read_sdc $sdc
    }

    if {$spef ne "" && [file readable $spef]} {
        read_spef $spef
        puts "CLOCKDATA parasitics $level from-SPEF"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "CLOCKDATA parasitics $level estimated"
    }

    # Targets are for the trees themselves, so the derates for variation are
    # taken off: every arrival is nominal.
    foreach side {early late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate -$side 1.0 $kind
        }
    }

    foreach clock_name $::level_clocks($level) {
        set network [clock_network $clock_name]
        set sinks [dict get $network sinks]
        set summary "[llength $sinks] [dict get $network tree] [dict get $network bare] [dict get $network fanout]"
        if {[llength $sinks] == 0} {
            fail "$level $clock_name reaches no register"
        }
        if {[dict get $network tree] == 0 || [dict get $network bare] != 0
            || [dict get $network fanout] > 100} {
            puts "CLOCKDATA notree $level $clock_name $corner $summary"
            continue
        }
        set_propagated_clock [get_clocks $clock_name]

        # registers and SRAMs in one group, each partition pin alone
        set arrivals {}
        foreach sink $sinks {
            lassign $sink inst pin master
            set arrival [get_property [get_pins $inst/$pin] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                fail "no clock arrival at $inst/$pin"
            }
            if {$master eq "comb_rp"} {
                puts "CLOCKDATA pin $level $clock_name $corner $inst/$pin $arrival"
            } else {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] != 0} {
            puts "CLOCKDATA tree $level $clock_name $corner [llength $arrivals] [lrange $summary 1 end]\
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]"
        }
    }
    puts "CLOCKDATA end $level $corner"
}

if {[info exists ::env(CLOCK_SESSION)]} {
    run_session {*}$::env(CLOCK_SESSION)
    exit 0
}

# ============================================================================
# Sessions
# ============================================================================
set corners [setting CLOCK_CORNERS {SS FF}]
set levels {}
foreach {level variable} {comb_rp CLOCK_RP_DESIGN comb_top CLOCK_TOP_DESIGN} {
    set file [setting $variable ""]
    if {$file eq ""} continue
    if {![file readable $file]} {
        fail "$level database $file not found ($variable)"
    }
    lappend levels $level
}
if {[llength $levels] == 0} {
    fail "no database given (CLOCK_RP_DESIGN, CLOCK_TOP_DESIGN)"
}

set records {}
foreach level $levels {
    foreach corner $corners {
        set ::env(CLOCK_SESSION) [list $level $corner]
        set failed [catch {exec [info nameofexecutable] -exit -no_splash -threads 3 [info script] 2>@1} output]
        unset ::env(CLOCK_SESSION)
        set lines [split $output "\n"]
        set data [lsearch -all -inline -glob $lines "CLOCKDATA *"]
        if {$failed || [lsearch -glob $data "CLOCKDATA end $level $corner"] < 0} {
            puts "session $level $corner ended early:"
            foreach line [lrange $lines end-5 end] { puts "  $line" }
            puts FAIL
            exit 1
        }
        lappend records {*}$data
    }
}

# ============================================================================
# Table
# ============================================================================
set rows {}
set verdict PASS
set remarks {}

proc add_row {level clock group corner sinks first last limits {reason ""}} {
    lassign $limits insertion_limit skew_limit
    set skew [expr {$last - $first}]
    set result PASS
    if {$reason ne ""} {
        set result FAIL
    } elseif {($insertion_limit ne "-" && $last > $insertion_limit)
              || ($skew_limit ne "-" && $skew > $skew_limit)} {
        set result FAIL
    }
    if {$result eq "FAIL"} { set ::verdict FAIL }
    if {$reason ne ""} {
        lappend ::rows [format "%-8s %-10s %-10s %-6s %6s  %s" $level $clock $group $corner $sinks $reason]
    } else {
        lappend ::rows [format "%-8s %-10s %-10s %-6s %6s %8.1f %9.1f %7.1f %9s %6s  %s" $level $clock \
                            $group $corner $sinks $first $last $skew $insertion_limit $skew_limit $result]
    }
}

array set tree {}
array set pins {}
foreach record $records {
    set words [lrange $record 1 end]
    switch [lindex $words 0] {
        parasitics {
            lappend remarks "[lindex $words 1]: parasitics [lindex $words 2]"
        }
        notree {
            lassign $words - level clock corner sinks cells bare fanout
            set tree($level,$clock,$corner) none
            add_row $level $clock registers $corner $sinks 0 0 {- -} \
                "no clock tree ($cells tree cells, $bare of $sinks sinks without one, largest fanout $fanout)"
        }
        tree {
            lassign $words - level clock corner sinks cells bare fanout first last
            set tree($level,$clock,$corner) [list $first $last]
            add_row $level $clock registers $corner $sinks $first $last [target $level,$clock]
        }
        pin {
            lassign $words - level clock corner pin arrival
            lappend pins($level,$clock,$corner) [list $pin $arrival]
        }
        end {}
        default {
            fail "session output not understood: $record"
        }
    }
}

foreach corner $corners {
    foreach key [lsort [array names pins *,$corner]] {
        lassign [split $key ,] level clock
        set arrivals [lmap item $pins($key) {lindex $item 1}]
        add_row $level $clock "part pins" $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [target $level,$clock,pins]
    }
}

# Both levels: each partition pin's arrival plus the partition's own range
# of core_clk arrivals, with the top's registers and SRAMs.
if {"comb_rp" in $levels && "comb_top" in $levels} {
    foreach corner $corners {
        set top_tree [expr {[info exists tree(comb_top,core_clk,$corner)] ? $tree(comb_top,core_clk,$corner) : "none"}]
        set rp_tree  [expr {[info exists tree(comb_rp,core_clk,$corner)] ? $tree(comb_rp,core_clk,$corner) : "none"}]
        if {$top_tree eq "none" || $rp_tree eq "none" || ![info exists pins(comb_top,core_clk,$corner)]} {
            add_row flat core_clk "both" $corner - 0 0 {- -} "no clock tree at one level or no partition pin"
            continue
        }
        lassign $top_tree first last
        lassign $rp_tree inside_first inside_last
        foreach item $pins(comb_top,core_clk,$corner) {
            set arrival [lindex $item 1]
            set first [expr {min($first, $arrival + $inside_first)}]
            set last  [expr {max($last, $arrival + $inside_last)}]
        }
        add_row flat core_clk "both" $corner - $first $last [target flat,core_clk]
    }
    lappend remarks "flat: the top's arrival at each partition's core_clk pin plus the partition's own range"
}

puts [format "%-8s %-10s %-10s %-6s %6s %8s %9s %7s %9s %6s  %s" level clock group corner sinks \
          first_ps insertion skew limit_ins limit_skew result]
foreach row $rows { puts $row }
puts ""
foreach remark [lsort -unique $remarks] { puts $remark }
puts "latest arrival in ps at each clock pin from the clock port, rising edge, no variation derates"
puts "registers include SRAM clock pins; skew is the spread of those arrivals"
puts $verdict
if {$verdict ne "PASS"} {
    exit 1
}
