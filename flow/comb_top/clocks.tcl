# ----------------------------------------------------------------------------
# clocks.tcl : top clock procedures for SRAMs, ports and reports
# ----------------------------------------------------------------------------
set sram_master   fakeram7_256x256
set sram_buffer   BUFx8_ASAP7_75t_SL

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns_between {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# ============================================================================
# Ports
# ============================================================================
# Buffers and inverter pairs that repair put on a port's net are taken out,
# and every pin behind them goes back on the port's net.
proc remove_net_buffers {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set queue [list [list $port_net 0]]
    set sinks {}
    set cells {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer_master $master]} {
                lappend cells $inst
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[is_inverter_master $master]} {
                lappend cells $inst
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            } elseif {$net ne $port_net} {
                if {$inversions % 2} {
                    error "remove_net_buffers: $port reaches [$inst getName] inverted"
                }
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $cells {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }
    return [llength $cells]
}

# Point of a pin in microns, by its STA name
proc pin_location {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    }
    set point [iterm_point [$inst findITerm [string range $name [expr {$split + 1}] end]]]
    set dbu [$block getDbUnitsPerMicron]
    lmap value $point { expr {double($value) / $dbu} }
}

# A chain of repeaters from the given load pins back toward a source point,
# one every step microns; the last one takes the loads' old net.
proc repeat_to_pins {pins source step cell name} {
    set target [pin_location [lindex $pins 0]]
    lassign $target x0 y0
    lassign $source x1 y1
    set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    set loads $pins
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        set buffer [insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $cell \
                        -location $location -buffer_name ${name}_repeater -net_name ${name}_repeater]
        set loads [list [get_full_name $buffer]/A]
    }
    return $stages
}

# A port whose net reaches buffers alone, or nothing
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![is_buffer_master [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Point in microns just inside the core beside a port's pin
proc port_location {port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$block findBTerm $port] getBBox]
    set core  [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# One buffer at the pin between a port and everything else on its net
proc buffer_port_net {port {cell BUFx4_ASAP7_75t_L}} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {[port_buffered $bterm]} return
    set name [string map {[ _ ] {}} $port]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [port_location $port] \
        -buffer_name ${name}_buffer -net_name ${name}_port
}

proc unbuffered_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [port_buffered $bterm]} continue
        lappend bare [$bterm getName]
    }
    return $bare
}

# Port nets that reach buffers alone are kept as they are, so that repair
# puts no inverters or logic on them.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || ![port_buffered $bterm]} continue
        $net setDoNotTouch 1
        incr kept
    }
    return $kept
}

# ============================================================================
# SRAM clock pins
# ============================================================================
proc detach_sram_clocks {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        [$inst findITerm clk] disconnect
        lappend names [$inst getName]
    }
    if {[llength $names] == 0} {
        error "detach_sram_clocks: no $::sram_master in the design"
    }
    return $names
}

# Tree buffers of a clock net and everything behind them, ICGs left out
proc tree_drivers {net} {
    set queue [list $net]
    set drivers {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer_master [[$inst getMaster] getName]]} continue
            lappend drivers $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $drivers
}

# Repair keeps off the scan clock's nets, from the pin to the muxes and the
# partitions' scan_clk pins: in func mode they carry no clock, and repair
# had put two slow buffers in front of the core_clk mux, so that the top's
# registers took scan_clk late against the partitions'. The balance steps
# lift the mark while they add delay cells.
proc protect_scan_clock {flag} {
    set port_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
    set nets [list $port_net]
    foreach inst [tree_drivers $port_net] {
        lappend nets [[$inst findITerm Y] getNet]
    }
    foreach net $nets {
        $net setDoNotTouch $flag
    }
    puts "protect_scan_clock: [llength $nets] nets marked $flag"
}

proc clock_root_net {clock} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    # port, pin buffer, mux: the tree starts at the mux output
    foreach inst [tree_drivers $port_net] {
        set port_net [[$inst findITerm Y] getNet]
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "clock_root_net: no mux behind $clock"
}

# Clock pins of the top's own flops; clock gates, SRAMs and partitions,
# which all_registers also returns, are left out.
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc flop_arrivals {clock scene} {
    lmap pin [flop_clock_pins $clock] { late_arrival [get_full_name $pin] $clock $scene }
}

proc register_mean_arrival {clock scene} {
    set arrivals [flop_arrivals $clock $scene]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Each SRAM clock pin gets a buffer of its own, placed at a tap of the
# register tree whose arrival, plus the buffer and its wire to the SRAM,
# comes closest to the registers' mean less the lead. The buffer delay is
# taken as a line in the distance, fitted anew after each round to the
# arrivals that the picks gave. Each round runs the begin script, makes its
# picks and runs the finish script, which brings the wire estimates up to
# date.
proc hang_sram_clocks {tag names lead rounds {begin {}} {finish {estimate_parasitics -placement}}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set master [$db findMaster $::sram_buffer]
    set core  [$block getCoreArea]

    set target [expr {[register_mean_arrival core_clk SS] - $lead}]
    set taps {}
    foreach inst [tree_drivers [clock_root_net core_clk]] {
        if {[string match sram_clk_buffer* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        lappend taps [list $out [inst_point $inst] \
                          [late_arrival [get_full_name [get_pins [$inst getName]/Y]] core_clk SS]]
    }

    set base  25.0
    set slope 0.5
    set samples {}
    set stream [open $::build/reports/$tag.sram_clocks.rpt w]
    puts $stream [format "target %.1f ps at SS (register mean less %.1f)" $target $lead]
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $begin
        set picks {}
        foreach name $names index [lsearch -all $names *] {
            set pin   [[$block findInst $name] findITerm clk]
            set point [iterm_point $pin]
            set best {}
            set best_cost 1e9
            foreach tap $taps {
                lassign $tap net tap_point arrival
                set distance [microns_between $point $tap_point]
                if {$distance > 100.0} continue
                set cost [expr {abs($arrival + $base + $slope * $distance - $target) + 0.02 * $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $tap_point $arrival $distance]
                }
            }
            if {$best eq ""} {
                error "hang_sram_clocks: no tree tap within 100 um of $name"
            }
            lassign $best net tap_point arrival distance

            set buffer [$block findInst "sram_clk_buffer$index"]
            if {$buffer eq "NULL"} {
                set leaf [odb::dbNet_create $block "sram_clk$index"]
                $leaf setSigType CLOCK
                set buffer [odb::dbInst_create $block $master "sram_clk_buffer$index"]
                [$buffer findITerm Y] connect $leaf
                $pin connect $leaf
            } else {
                [$buffer findITerm A] disconnect
            }
            [$buffer findITerm A] connect $net
            set x [expr {min(max([lindex $tap_point 0], [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max([lindex $tap_point 1], [$core yMin]), [$core yMax] - [$master getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend picks [list $name [$net getName] $arrival $distance]
        }

        uplevel #0 $finish
        foreach pick $picks {
            lassign $pick name net arrival distance
            set actual [late_arrival "[string map {\\ {}} $name]/clk" core_clk SS]
            puts $stream [format "round %d %-56s tap %-26s %6.1f ps %5.1f um -> %6.1f ps (%+.1f)" $round $name \
                              $net $arrival $distance $actual [expr {$actual - $target}]]
            lappend samples [list $distance [expr {$actual - $arrival}]]
        }

        # least squares of delay on distance
        set count [llength $samples]
        set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
        foreach sample $samples {
            lassign $sample x y
            set sum_x  [expr {$sum_x + $x}]
            set sum_y  [expr {$sum_y + $y}]
            set sum_xx [expr {$sum_xx + $x * $x}]
            set sum_xy [expr {$sum_xy + $x * $y}]
        }
        set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
        if {$spread > 1e-6} {
            set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
        }
        set base [expr {($sum_y - $slope * $sum_x) / $count}]
        puts $stream [format "round %d fit: %.1f ps + %.2f ps/um" $round $base $slope]
    }
    close $stream
}

# ============================================================================
# Clock balance
# ============================================================================
# The top's clock wires run on M6 and M7 above the leaf level, where the
# resistance is about two thirds of M5's.
proc set_top_wire_parasitics {} {
    set_wire_parasitics
    set_wire_rc -clock -layers {M6 M7}
}

# Clock mux behind a clock port: the first cell past its pin buffers
proc clock_mux {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    foreach inst [tree_drivers $net] {
        set net [[$inst findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "clock_mux: no mux behind $port"
}

# Pins of a mux that a port reaches through buffers
proc mux_pins_from {mux port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set nets [list [$port_net getName]]
    foreach inst [tree_drivers $port_net] {
        lappend nets [[[$inst findITerm Y] getNet] getName]
    }
    set pins {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
            lappend pins "[string map {\\ {}} [$mux getName]]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $pins]} {
        error "mux_pins_from: $port reaches no pin of [$mux getName]"
    }
    return $pins
}

# Delay cells in front of load pins, until the mean arrival at the measured
# pins comes within half a cell of the goal. The coarse cell (about 50 ps)
# goes first, one short of the whole cells that fit, and the fine cell
# (about 15 ps) makes up the rest; each is measured as it goes in. The begin
# and finish scripts frame each batch, as for the SRAMs.
proc delay_pins {pins measured cells clock scene goal tag {begin {}} {finish {estimate_parasitics -placement}}} {
    set mean  [mean_arrival $measured $clock $scene]
    set count 0
    set stream [open $::build/reports/$tag.delay.rpt w]
    puts $stream [format "%s: pins behind %s at %.1f ps, goal %.1f ps in %s" $tag $pins $mean $goal $scene]
    foreach cell $cells guess {50.0 15.0} {
        set batch [expr {($goal - $mean) / $guess}]
        set batch [expr {int($cell eq [lindex $cells 0] ? floor($batch) : round($batch))}]
        if {$cell eq [lindex $cells 0] && $batch > 1} {
            incr batch -1
        }
        while {$batch > 0} {
            uplevel #0 $begin
            for {set index 0} {$index < $batch} {incr index} {
                insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell $cell \
                    -buffer_name ${tag}_delay -net_name ${tag}_delay
            }
            incr count $batch
            uplevel #0 $finish
            set previous $mean
            set mean [mean_arrival $measured $clock $scene]
            set step [expr {max(3.0, ($mean - $previous) / $batch)}]
            puts $stream [format "%3d cells, last %s: %.1f ps (%.1f ps a cell)" $count $cell $mean $step]
            set batch [expr {($goal - $mean) / $step}]
            set batch [expr {int($cell eq [lindex $cells 0] ? floor($batch) : round($batch))}]
            if {$count + $batch > 30} {
                error "delay_pins: $tag needs over 30 delay cells"
            }
        }
    }
    close $stream
    return $count
}

# Delay cells in front of the mux pins that a port reaches, measured at the
# flops behind the mux
proc delay_mux_input {port mux_port cells flops clock scene goal tag {begin {}} {finish {estimate_parasitics -placement}}} {
    delay_pins [mux_pins_from [clock_mux $mux_port] $port] $flops $cells $clock $scene $goal $tag $begin $finish
}

# Delay cells in front of the mux whose flops see scan_clk first, in shift
# mode, until both clocks' flops see it together at shift_SS
proc balance_shift {core_flops cfg_flops cells tag {begin {}} {finish {estimate_parasitics -placement}}} {
    set_mode shift
    set core_shift [mean_arrival $core_flops scan_clk shift_SS]
    set cfg_shift  [mean_arrival $cfg_flops scan_clk shift_SS]
    if {$cfg_shift < $core_shift} {
        delay_mux_input scan_clk cfg_clk $cells $cfg_flops scan_clk shift_SS $core_shift ${tag}_cfg $begin $finish
    } else {
        delay_mux_input scan_clk core_clk $cells $core_flops scan_clk shift_SS $cfg_shift ${tag}_core $begin $finish
    }
    set_mode func
}

# In shift mode a partition's registers take scan_clk at its scan_clk pin,
# through a longer path inside than from its core_clk pin, while its timing
# view times them from the core_clk pin. Delay cells in front of each
# scan_clk pin set its arrival so that the partition's core registers see
# scan_clk as they see core_clk in func, against the top's registers. Without
# them the partitions' registers saw scan_clk about 300 ps ahead of the top's,
# and flat timing missed shift hold by up to 168 ps. The goal is 30 ps early
# on the estimates, since after extraction the core_clk pin came 64 ps
# earlier than on the global routes and the scan_clk pin only 14 ps. A buffer
# drives the pin itself, since a delay cell there took up to 118 ps and
# overshot the goal.
proc balance_partition_scan {cells tag {begin {}} {finish {estimate_parasitics -placement}}} {
    set stream [open $::root/build/comb_rp/final/comb_rp.clock_offset]
    lassign [read $stream] func_insertion shift_insertion
    close $stream
    set offset [expr {$shift_insertion - $func_insertion + 30.0}]
    set_mode shift
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "comb_rp"} continue
        set partition [$inst getName]
        set pin_buffer scan_clk_pin_$partition
        set driver [[[[$inst findITerm scan_clk] getNet] getFirstOutput] getInst]
        if {![string match "${pin_buffer}*" [$driver getName]]} {
            uplevel #0 $begin
            insert_buffer -load_pins $partition/scan_clk -load_pins_on_diff_nets -buffer_cell $::sram_buffer \
                -buffer_name $pin_buffer -net_name $pin_buffer
            uplevel #0 $finish
            set driver [[[[$inst findITerm scan_clk] getNet] getFirstOutput] getInst]
        }
        set goal [expr {[late_arrival $partition/core_clk scan_clk shift_SS] - $offset}]
        delay_pins [list [$driver getName]/A] [list $partition/scan_clk] $cells scan_clk shift_SS $goal \
            ${tag}_$partition $begin $finish
    }
    set_mode func
}

# Clock pins of the top's registers that take a partition's outputs
proc port_register_clocks {partition} {
    set pins {}
    foreach output [get_pins $partition/* -filter "direction == output"] {
        foreach endpoint [get_fanout -from $output -endpoints_only] {
            set name [get_full_name $endpoint]
            if {[string match "u_rp*" $name] || ![string match "*/D" $name]} continue
            lappend pins [string range $name 0 end-2]/CLK
        }
    }
    if {![llength $pins]} {
        error "port_register_clocks: no register of the top takes an output of $partition"
    }
    lsort -unique $pins
}

# The delay chains in front of the partitions' scan_clk pins came out about
# 50 ps faster on extracted wires than on global routes, and the top's
# registers that take the partitions' outputs sit on late branches of the
# core_clk tree; flat timing then missed shift hold by 17 to 25 ps on them.
# So the balance is finished on the routed top: each partition's output
# registers are brought to the arrival of those port registers, from the
# partition's own shift insertion to them, and each batch of delay cells is
# routed and extracted before the next measurement. Hold takes the launch
# clock 5% early and the capture clock 5% late below their common point at
# the scan_clk pin buffer, so the partition's registers are set half of that
# spread (5% of the port registers' arrival) later, which splits the hold
# margin between the paths out of the partition and those into it.
proc balance_partition_scan_routed {cells tag begin finish} {
    set stream [open $::root/build/comb_rp/final/comb_rp.clock_offset]
    lassign [read $stream] func_insertion shift_insertion
    close $stream
    set_mode shift
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "comb_rp"} continue
        set partition [$inst getName]
        set driver [[[[$inst findITerm scan_clk] getNet] getFirstOutput] getInst]
        set port_arrival [mean_arrival [port_register_clocks $partition] scan_clk shift_SS]
        set goal [expr {1.05 * $port_arrival - $shift_insertion}]
        if {[late_arrival $partition/scan_clk scan_clk shift_SS] > $goal - 8.0} continue
        delay_pins [list [$driver getName]/A] [list $partition/scan_clk] $cells scan_clk shift_SS $goal \
            ${tag}_$partition $begin $finish
    }
    set_mode func
}

# Nets of the cells that a routed balance step added, for the router to
# route again
proc unroute_cells {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# Scan shift scenes of the top: the cells of each corner, the partition's
# library of both modes for that corner and the SRAM's only view
proc define_top_shift_scenes {} {
    set_mode func
    set_mode shift
    foreach corner $::scene_corners {
        set libraries [lmap library [get_libs *_${corner}_*] { get_name $library }]
        lappend libraries comb_rp_modes_$corner $::sram_master
        define_scene shift_$corner -mode shift -liberty [lsort -unique $libraries]
    }
    set_mode func
}

# ============================================================================
# Reports
# ============================================================================
proc arrival_row {scene group arrivals} {
    format "%-9s %-16s %6d %8.1f %8.1f %8.1f" $scene $group [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]
}

# Late arrival at the top's flops, the SRAM clock pins and the partitions'
# core_clk pins in each functional scene, and at the flops of each clock
# in each shift scene
proc report_top_clocks {stage} {
    set block [ord::get_db_block]
    set stream [open $::build/reports/$stage.insertion.rpt w]
    puts $stream [format "%-9s %-16s %6s %8s %8s %8s" scene pins count min_ps mean_ps max_ps]
    set flops {}
    foreach clock {core_clk cfg_clk} {
        dict set flops $clock [lmap pin [flop_clock_pins $clock] { get_full_name $pin }]
    }
    foreach scene $::scene_corners {
        set groups [dict create srams {} partitions {}]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set name [string map {\\ {}} [$inst getName]]
            if {$master eq $::sram_master} {
                dict lappend groups srams [late_arrival $name/clk core_clk $scene]
            } elseif {$master eq "comb_rp"} {
                set arrival [late_arrival $name/core_clk core_clk $scene]
                dict lappend groups partitions $arrival
                puts $stream [format "%-9s %-16s %6d %8.1f" $scene $name/core_clk 1 $arrival]
            }
        }
        foreach clock {core_clk cfg_clk} {
            puts $stream [arrival_row $scene $clock [lmap pin [dict get $flops $clock] { late_arrival $pin $clock $scene }]]
        }
        dict for {group arrivals} $groups {
            puts $stream [arrival_row $scene $group $arrivals]
        }
    }
    set_mode shift
    foreach scene $::scene_corners {
        foreach clock {core_clk cfg_clk} {
            puts $stream [arrival_row shift_$scene "$clock flops" \
                              [lmap pin [dict get $flops $clock] { late_arrival $pin scan_clk shift_$scene }]]
        }
    }
    set_mode func
    set bare [unbuffered_ports]
    puts $stream "ports without a buffer: [llength $bare] [lrange $bare 0 9]"
    close $stream
}
