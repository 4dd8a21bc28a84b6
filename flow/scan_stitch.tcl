# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------
# The caller sets scan_chains, a dict from a functional clock to its chain
# numbers, and has that clock's constraints loaded.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_buffer   BUFx2_ASAP7_75t_L
set scan_inverter INVx2_ASAP7_75t_L
set units_a_band  8

proc scan_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "scan_stitch: no cell $name"
    }
    return $master
}

proc scan_port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc port_point {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell placed at a point pulled into the core; detailed placement
# legalizes it.
proc scan_cell {master name input output point} {
    set core [$::block getCoreArea]
    set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A cell whose output drives nothing any more is removed, and so is each
# cell that fed only it, such as the tie cell behind a tied output's buffer.
proc remove_unloaded_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded_driver $input
    }
}

proc flop_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Scan flops by clock
# ============================================================================
set clock_of [dict create]
dict for {clock chains} $scan_chains {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[dict exists $clock_of $name]} {
            error "scan_stitch: $name is clocked by both [dict get $clock_of $name] and $clock"
        }
        dict set clock_of $name $clock
    }
}

set unclaimed {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
        lappend unclaimed [$inst getName]
    }
}
if {[llength $unclaimed]} {
    error "scan_stitch: [llength $unclaimed] scan flops on no listed clock, such as [lindex $unclaimed 0]"
}

# ============================================================================
# Units
# ============================================================================
# A synchronizer's first stage travels with its second stage right behind
# it, so that no chain ends on a first stage and the first stage drives
# nothing but its own second stage.
proc chain_units {clock} {
    set units {}
    set taken [dict create]
    dict for {name owner} $::clock_of {
        if {$owner ne $clock || [dict exists $taken $name]} continue
        if {[string match *stage2* $name] && [dict exists $::clock_of [string map {stage2 stage1} $name]]} continue
        set members [list $name]
        if {[string match *stage1* $name]} {
            set partner [string map {stage1 stage2} $name]
            if {![dict exists $::clock_of $partner] || [dict get $::clock_of $partner] ne $clock} {
                error "scan_stitch: synchronizer stage $name has no second stage on $clock"
            }
            lappend members $partner
        }
        foreach member $members { dict set taken $member 1 }
        lassign [flop_point [$::block findInst $name]] x y
        lappend units [list $x $y $members]
    }
    return $units
}

proc unit_flops {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

# Cut units, sorted along one axis, into pieces of about equal flop count.
proc cut_units {units axis pieces} {
    set sorted [lsort -integer -index $axis $units]
    set total  [unit_flops $sorted]
    set result {}
    set piece  {}
    set count  0
    set index  1
    foreach unit $sorted {
        lappend piece $unit
        incr count [llength [lindex $unit 2]]
        if {$index < $pieces && $count >= $index * $total / double($pieces)} {
            lappend result $piece
            set piece {}
            incr index
        }
    }
    lappend result $piece
    return $result
}

# Serpentine through bands of a half stripe, north or south.
proc serpentine {units direction} {
    if {![llength $units]} { return {} }
    set ys    [lmap unit $units { lindex $unit 1 }]
    set low   [tcl::mathfunc::min {*}$ys]
    set high  [tcl::mathfunc::max {*}$ys]
    set bands [expr {max(1, [llength $units] / $::units_a_band)}]
    set height [expr {max(1.0, ($high - $low + 1.0) / $bands)}]
    set banded {}
    foreach unit $units {
        set band [expr {int(([lindex $unit 1] - $low) / $height)}]
        dict lappend banded $band $unit
    }
    set order {}
    set bands [lsort -integer [dict keys $banded]]
    if {$direction eq "south"} {
        set bands [lreverse $bands]
    }
    set turn 0
    foreach band $bands {
        set row [lsort -integer -index 0 [dict get $banded $band]]
        if {$turn % 2} { set row [lreverse $row] }
        lappend order {*}$row
        incr turn
    }
    return $order
}

# ============================================================================
# Chains
# ============================================================================
# Each clock's flops are cut into vertical stripes of equal flop count, one
# chain a stripe. A chain runs up the west half of its stripe and back down
# the east half, so that both its ends lie at the south, by the scan pins.
set chain_flops [dict create]
dict for {clock chains} $scan_chains {
    set stripes [cut_units [chain_units $clock] 0 [llength $chains]]
    foreach chain $chains stripe $stripes {
        lassign [cut_units $stripe 0 2] west east
        set flops {}
        foreach unit [concat [serpentine $west north] [serpentine $east south]] {
            lappend flops {*}[lindex $unit 2]
        }
        dict set chain_flops $chain [list $clock $flops]
    }
}

# ============================================================================
# Stitching
# ============================================================================
set buffer_master   [scan_master $scan_buffer]
set inverter_master [scan_master $scan_inverter]
set stream [open $::build/reports/scan_chains.rpt w]
set order  [open $::build/reports/scan_chains.order w]
puts $stream [format "%-6s %-12s %7s %-9s %s" chain clock flops polarity "first / last"]

foreach chain [lsort -integer [dict keys $chain_flops]] {
    lassign [dict get $chain_flops $chain] clock flops

    # scan input buffer
    set in_port  "scan_in\[$chain\]"
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    scan_cell $buffer_master "scan_in_buffer$chain" [scan_port_net $in_port] $previous [port_point $in_port]

    set position 0
    foreach name $flops {
        set flop [$block findInst $name]
        set serial [$flop findITerm SI]
        $serial disconnect
        $serial connect $previous
        set previous [[$flop findITerm QN] getNet]
        # Each flop holds the complement of its predecessor's value.
        puts $order [format "%d %5d %s %s" $chain $position [expr {$position % 2 ? "inverted" : "true"}] $name]
        incr position
    }

    # Every flop's QN inverts once, so an odd chain gets an inverter to
    # keep scan_in to scan_out true.
    set out_port "scan_out\[$chain\]"
    set out_net  [scan_port_net $out_port]
    set driver   [$out_net getFirstOutput]
    set last     [$block findInst [lindex $flops end]]
    if {[llength $flops] % 2} {
        set inverted [odb::dbNet_create $block "scan_chain${chain}_out"]
        scan_cell $inverter_master "scan_out_inverter$chain" $previous $inverted [flop_point $last]
        set previous $inverted
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie   [$input getNet]
        $input disconnect
        $input connect $previous
        remove_unloaded_driver $tie
    } else {
        if {$driver ne "NULL"} {
            set tie [odb::dbNet_create $block "scan_chain${chain}_tie"]
            $driver disconnect
            $driver connect $tie
            remove_unloaded_driver $tie
        }
        scan_cell $buffer_master "scan_out_buffer$chain" $previous $out_net [port_point $out_port]
    }

    puts $stream [format "%-6d %-12s %7d %-9s %s / %s" $chain $clock [llength $flops] \
                      [expr {[llength $flops] % 2 ? "inverter" : "true"}] [lindex $flops 0] [lindex $flops end]]
}
close $stream
close $order

# ============================================================================
# Checks
# ============================================================================
set open_inputs 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr open_inputs
    }
}
if {$open_inputs} {
    error "scan_stitch: $open_inputs scan flops still shift from themselves"
}
foreach chain [dict keys $chain_flops] {
    set last [lindex [dict get $chain_flops $chain] 1 end]
    if {[string match *stage1* $last]} {
        error "scan_stitch: chain $chain ends on synchronizer stage $last"
    }
}
puts "scan_stitch: [dict size $clock_of] flops in [dict size $chain_flops] chains"
