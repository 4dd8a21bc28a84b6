# ----------------------------------------------------------------------------
# gray_bus_report.tcl : Gray pointer bus delays and spread per corner
# ----------------------------------------------------------------------------
# Run in the router's timer. Inputs by environment:
#   GRAY_DESIGN  placed or routed database (.odb) or DEF (.def)
#   GRAY_SDC     constraint files, read in order (default
#                constraints/DESIGN.func.sdc)
#   GRAY_SPEF    extracted parasitics; where the file is missing, wires are
#                estimated from the placement
#   GRAY_CORNERS corners (default SS FF)
set_thread_count 3

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

set bit_limit    600.0
set spread_limit 150.0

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
# Libraries and design
# ============================================================================
set design_file [setting GRAY_DESIGN ""]
set corners     [setting GRAY_CORNERS {SS FF}]
if {$design_file eq "" || ![file readable $design_file]} {
    fail "design database '$design_file' not found (GRAY_DESIGN)"
}

define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    foreach vt {L SL R} {
        foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            if {![file readable $lib_dir/asap7sc7p5t_$name]} {
                fail "library asap7sc7p5t_$name not found"
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
}

if {[string match *.def $design_file]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_def $design_file
} else {
    read_db $design_file
}
set block  [ord::get_db_block]
set design [$block getName]

foreach sdc [setting GRAY_SDC $root/constraints/$design.func.sdc] {
    if {![file readable $sdc]} {
        fail "constraints $sdc not found"
    }
    read_sdc $sdc
}

# ============================================================================
# Parasitics and clocks
# ============================================================================
set spef [setting GRAY_SPEF ""]
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    set parasitics "from SPEF ($spef)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, no SPEF"
    if {$spef ne ""} {
        append parasitics " ($spef not found)"
    }
}

# The database escapes brackets that are not bus indices; the timer takes
# the names without the escapes.
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

# Kind of each cell master on a clock network: tree (buffer or inverter),
# sink (register or macro) or pass (clock gate, mux or other logic)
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

# Walks a clock from its source ports to the sinks: sinks, tree cells, sinks
# with no tree cell in front and the largest fanout of any clock net
proc clock_network {clock} {
    set block [ord::get_db_block]
    set sinks 0
    set tree 0
    set bare 0
    set fanout 0
    set queue {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || $bterm eq ""} {
            fail "clock [get_name $clock]: source [get_full_name $source] is not a port"
        }
        lappend queue [list [$bterm getNet] 0]
    }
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
            switch [master_kind $inst] {
                sink {
                    incr sinks
                    if {$depth == 0} { incr bare }
                }
                tree - pass {
                    set next $depth
                    if {[master_kind $inst] eq "tree"} {
                        incr tree
                        incr next
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [list [$out getNet] $next]
                        }
                    }
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    return [dict create sinks $sinks tree $tree bare $bare fanout $fanout]
}

# A tree is built when every sink has a buffer or inverter in front of it and
# no clock net drives more than a leaf cluster.
set trees 1
foreach clock [all_clocks] {
    set network [clock_network $clock]
    if {[dict get $network tree] == 0 || [dict get $network bare] != 0
        || [dict get $network fanout] > 100} {
        set trees 0
    }
}
if {$trees} {
    set_propagated_clock [all_clocks]
    set clocking "propagated through the clock trees"
} else {
    set clocking "ideal, no clock tree yet"
}

# ============================================================================
# Gray buses
# ============================================================================
# Launch: write_gray or read_gray of lane_rx; capture: the first stage of the
# bit's synchronizer in g_write_sync or g_read_sync.
set package_file $root/rtl/comb_pkg.sv
set stream [open $package_file]
set package_text [read $stream]
close $stream
if {![regexp {POINTER_BITS\s*=\s*(\d+)\s*;} $package_text -> pointer_bits]} {
    fail "POINTER_BITS not found in $package_file"
}
if {![regexp {\mLANES\s*=\s*(\d+)\s*;} $package_text -> lanes]} {
    fail "LANES not found in $package_file"
}

set launch_pattern  {^(.*)g_lane\[(\d+)\]\.u_lane_rx\.(write|read)_gray\[(\d+)\]}
set capture_pattern {^(.*)g_lane\[(\d+)\]\.u_lane_rx\.g_(write|read)_sync\[(\d+)\]\.u_sync\.stage1}

array set launch_register {}
array set capture_stage {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp $launch_pattern $name -> prefix lane pointer bit]} {
        set key [list $prefix "g_lane\[$lane\].u_lane_rx.${pointer}_gray" $bit]
        if {[info exists launch_register($key)]} { fail "two launch registers for $key" }
        set launch_register($key) $name
    } elseif {[regexp $capture_pattern $name -> prefix lane pointer bit]} {
        set key [list $prefix "g_lane\[$lane\].u_lane_rx.${pointer}_gray" $bit]
        if {[info exists capture_stage($key)]} { fail "two first synchronizer stages for $key" }
        set capture_stage($key) $name
    }
}

set buses {}
foreach key [array names launch_register] {
    lassign $key prefix bus bit
    if {![info exists capture_stage($key)]} {
        fail "no synchronizer stage for $prefix$bus\[$bit\]"
    }
    dict lappend buses "$prefix$bus" $bit
}
foreach key [array names capture_stage] {
    if {![info exists launch_register($key)]} {
        fail "no launch register for synchronizer [lindex $key 0][lindex $key 1]\[[lindex $key 2]\]"
    }
}
set copies [llength [lsort -unique [lmap key [array names launch_register] {lindex $key 0}]]]
if {$copies == 0} {
    fail "no Gray pointer registers (write_gray, read_gray of lane_rx) in $design"
}
if {[dict size $buses] != 2 * $lanes * $copies} {
    fail "[dict size $buses] Gray buses found, [expr {2 * $lanes * $copies}] expected"
}
dict for {bus bits} $buses {
    set wanted {}
    for {set b 0} {$b < $pointer_bits} {incr b} { lappend wanted $b }
    if {[lsort -integer $bits] ne $wanted} {
        fail "$bus has bits [lsort -integer $bits], 0..[expr {$pointer_bits - 1}] expected"
    }
}

# ============================================================================
# Delays
# ============================================================================
# Delay of a bit: arrival at the D pin less the arrival at the launch
# register's clock pin, both taken from the timer's own path report, worst
# edge. The report is in seconds.
set report_file [file join [setting TMPDIR /tmp] gray_bus_paths.[pid].json]

proc bit_delay {from to corner} {
    report_checks -from [get_cells $from] -to [get_pins $to/D] -path_delay max \
        -corner $corner -endpoint_path_count 2 -format json > $::report_file
    set stream [open $::report_file]
    set lines [split [read $stream] "\n"]
    close $stream
    file delete $::report_file

    set worst {}
    set section none
    set clock_pin_arrival {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^"(source_clock_path|source_path|target_clock_path)": \[$} $line -> section]} {
            continue
        }
        if {[regexp {^"pin": "(.*)",?$} $line -> pin]} {
            continue
        }
        if {[regexp {^"arrival": ([-+0-9.eE]+),?$} $line -> value]} {
            if {$section eq "source_clock_path"} {
                set clock_pin $pin
                set clock_pin_arrival $value
            }
            continue
        }
        if {[regexp {^"data_arrival_time": ([-+0-9.eE]+),?$} $line -> arrival]} {
            if {$clock_pin_arrival eq "" || $clock_pin ne "$from/[lindex [split $clock_pin /] end]"} {
                fail "$from: no launch clock pin in the path report"
            }
            lappend worst [expr {($arrival - $clock_pin_arrival) * 1e12}]
            set clock_pin_arrival {}
            set section none
        }
    }
    if {[llength $worst] == 0} {
        fail "no path from $from to $to/D at $corner"
    }
    return [tcl::mathfunc::max {*}$worst]
}

set rows {}
set verdict PASS
foreach bus [lsort -dictionary [dict keys $buses]] {
    regexp {^(.*?)(g_lane.*)$} $bus -> prefix local
    foreach corner $corners {
        set delays {}
        for {set b 0} {$b < $pointer_bits} {incr b} {
            set key [list $prefix $local $b]
            lappend delays [bit_delay $launch_register($key) $capture_stage($key) $corner]
        }
        set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
        set result PASS
        if {[tcl::mathfunc::max {*}$delays] > $bit_limit || $spread > $spread_limit} {
            set result FAIL
            set verdict FAIL
        }
        set row [format "%-40s %-6s" $bus $corner]
        foreach delay $delays { append row [format " %6.1f" $delay] }
        append row [format " %7.1f  %s" $spread $result]
        lappend rows $row
    }
}

puts ""
puts "design      $design ($design_file)"
puts "parasitics  $parasitics"
puts "clocks      $clocking"
if {$copies == 1 && $prefix eq ""} {
    puts "buses       [dict size $buses] in this partition; each copy of it carries the same layout"
} else {
    puts "buses       [dict size $buses] in $copies copies"
}
puts ""
set header [format "%-40s %-6s" bus corner]
for {set b 0} {$b < $pointer_bits} {incr b} { append header [format " %6s" "bit$b"] }
append header [format " %7s  %s" spread result]
puts $header
foreach row $rows { puts $row }
puts ""
puts [format "limits: every bit %.0f ps, spread %.0f ps (delays in ps, clock pin to D pin, worst edge)" \
          $bit_limit $spread_limit]
puts $verdict
if {$verdict ne "PASS"} {
    exit 1
}
