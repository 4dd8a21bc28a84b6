# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against floorplan and scan targets
# ----------------------------------------------------------------------------
# Reads FLOW_BUILD/place.odb (or FLOW_CHECK_DB) and exits 1 on any miss that
# signoff/pending does not list under the key printed with it.
set root     $::env(FLOW_ROOT)
set build    $::env(FLOW_BUILD)
set level    $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/place/$level.odb"}]

# ============================================================================
# Targets
# ============================================================================
set partition_start_utilization 0.68
set partition_aspect            1.5
set partition_channel_max       12.0
set spine_min                   20.0
set sram_halo                   2.16
set top_aspect                  {1.8 2.2}
set pin_layers                  {M4 M5}
set top_layer                   [dict create comb_rp M6 comb_top M7]

# ============================================================================
# Design
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "comb_top"} {
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $root/build/comb_rp/views/comb_rp.lef
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set misses {}
set listed {}
set checked 0

# keys of signoff/pending
set pending {}
if {[file exists $root/signoff/pending]} {
    foreach line [split [exec cat $root/signoff/pending] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend pending [lindex [split $line] 0]
        }
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc expect {condition message {key ""}} {
    incr ::checked
    if {![uplevel 1 [list expr $condition]]} {
        if {$key ne "" && $key in $::pending} {
            lappend ::listed "$key: $message"
        } else {
            lappend ::misses $message
        }
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ============================================================================
# Scan flops
# ============================================================================
# Every register is a scan flop with its enable and scan input wired.
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        expect 0 "scan: [$inst getName] is a plain flop ($master)"
    }
    if {[string match "SDF*" $master]} {
        incr flops
        foreach pin {SE SI CLK D} {
            expect {[[$inst findITerm $pin] getNet] ne "NULL"} "scan: [$inst getName]/$pin is not connected"
        }
    }
}
expect {$flops > 0} "scan: no scan flop in the design"

# ============================================================================
# Placement and halos
# ============================================================================
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro: [$inst getName] is not fixed"
        continue
    }
    expect {[$inst isPlaced]} "place: [$inst getName] is not placed"
    if {![string match "TAPCELL*" [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# no cell within a halo of any macro
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($sram_halo * $dbu) - 1}]
    if {[[$macro getMaster] getName] eq "comb_rp"} {
        set halo 0
    }
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            expect 0 "halo: [$inst getName] lies within the keep-out of [$macro getName]"
        }
    }
}

# ============================================================================
# Routing layers and pins
# ============================================================================
set highest [dict get $top_layer $level]
set max_layer [$block getMaxRoutingLayer]
expect {$max_layer > 0 && [[$tech findRoutingLayer $max_layer] getName] eq $highest} \
    "layers: the highest signal routing layer is not $highest"

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc expected_side {name} {
    if {$::level eq "comb_rp"} {
        if {[string match lane* $name]} { return west }
        return east
    }
    switch -glob $name {
        lane*   { return west }
        dec_*   { return east }
        s_axi_* - cfg_* { return north }
        default { return south }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    expect {[llength $pins] == 1} "pins: $name has [llength $pins] pin shapes"
    if {[llength $pins] != 1} continue
    expect {[[$bterm getBBox] dx] > 0} "pins: $name is not placed"
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    expect {[$layer getName] in $pin_layers} "pins: $name is on [$layer getName]"
    set side [pin_side $bterm]
    set want [expected_side $name]
    expect {$side eq $want} "pins: $name is on the $side side, not $want"
}

# ============================================================================
# comb_rp
# ============================================================================
if {$level eq "comb_rp"} {
    # start utilization: the synthesized cells as swapped to scan flops
    set start_area 0.0
    foreach line [split [exec cat $build/reports/floorplan.area] \n] {
        if {[regexp {^cell_area ([0-9.]+)$} $line -> value]} { set start_area $value }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {$start_area / $core_area}]
    expect {abs($start - $partition_start_utilization) <= 0.02} \
        [format "outline: start utilization %.3f, not %.2f" $start $partition_start_utilization] \
        comb_rp_start_utilization
    expect {abs($die_height / $die_width - $partition_aspect) <= 0.05} \
        [format "outline: aspect %.3f, not %.2f" [expr {$die_height / $die_width}] $partition_aspect]
    puts [format "comb_rp: die %.3f x %.3f um, start utilization %.3f, placed utilization %.3f, %d scan flops" \
              $die_width $die_height $start [expr {$cell_area / $core_area}] $flops]

    # lane 0 at the south end, lane 3 at the north end
    foreach bterm [$block getBTerms] {
        if {![regexp {^lane([0-3])_} [$bterm getName] -> lane]} continue
        set y [um [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
        expect {$y >= $lane * $die_height / 4 && $y <= ($lane + 1) * $die_height / 4} \
            "pins: [$bterm getName] is outside the quarter of lane $lane"
    }

    # supply pins on M6 for the top's straps
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        expect {$bterm ne "NULL"} "grid: no $net pin"
        if {$bterm eq "NULL"} continue
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
        expect {[lsort -unique $layers] eq "M6"} "grid: $net pins are on [lsort -unique $layers], not M6"
    }
}

# ============================================================================
# comb_top
# ============================================================================
if {$level eq "comb_top"} {
    set ratio [expr {$die_height / $die_width}]
    expect {$ratio >= [lindex $top_aspect 0] && $ratio <= [lindex $top_aspect 1]} \
        [format "outline: aspect %.2f:1 is not about 2:1" $ratio]

    set partitions {}
    set srams {}
    foreach macro $macros {
        switch [[$macro getMaster] getName] {
            comb_rp          { lappend partitions $macro }
            fakeram7_256x256 { lappend srams $macro }
        }
    }
    expect {[llength $partitions] == 4} "macro: [llength $partitions] partitions, not 4"
    expect {[llength $srams] == 16} "macro: [llength $srams] SRAMs, not 16"

    # partitions: west edge, u_rp0 south to u_rp3 north, narrow channels
    set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions]
    set previous ""
    set partition_east 0
    foreach partition $partitions {
        set box [$partition getBBox]
        set name [$partition getName]
        expect {[$partition getOrient] eq "R0"} "macro: $name is [$partition getOrient], not R0"
        expect {[um [expr {[$box xMin] - [$core xMin]}]] <= 0.5} "macro: $name is not on the west edge"
        set partition_east [expr {max($partition_east, [$box xMax])}]
        if {$previous ne ""} {
            set channel [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
            expect {$channel > 0 && $channel <= $partition_channel_max} \
                [format "macro: channel below %s is %.2f um" $name $channel]
        }
        set previous $partition
    }

    # SRAMs: unrotated, pins toward a logic channel, no SRAM in the spine
    set groups {}
    foreach sram $srams {
        set name [$sram getName]
        set orient [$sram getOrient]
        expect {$orient in {R0 MY}} "macro: $name is $orient, not R0 or MY"
        set box [$sram getBBox]
        expect {[um [expr {[$box xMin] - $partition_east}]] >= $spine_min} "macro: $name lies in the spine"
        if {[regexp {group[^0-9]*([0-3])} $name -> group]} {
            dict lappend groups $group $sram
        } else {
            expect 0 "macro: no group in the SRAM name $name"
        }

        # the pin edge must face another SRAM across a channel, whose own
        # pin edge faces back
        set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
        set facing 0
        foreach other $srams {
            if {$other eq $sram} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$box yMin]} continue
            set other_pin_x [expr {[$other getOrient] eq "R0" ? [$other_box xMin] : [$other_box xMax]}]
            if {$orient eq "R0" && [$other getOrient] eq "MY" && $other_pin_x < $pin_x} { set facing 1 }
            if {$orient eq "MY" && [$other getOrient] eq "R0" && $other_pin_x > $pin_x} { set facing 1 }
        }
        expect {$facing} "macro: the pins of $name face no logic channel"
    }

    # each group is one 2 x 2 block, groups 0 and 1 west of groups 2 and 3
    set group_x {}
    dict for {group members} $groups {
        expect {[llength $members] == 4} "macro: group $group has [llength $members] SRAMs"
        set xs [lsort -unique -integer [lmap sram $members { [$sram getBBox] xMin }]]
        set ys [lsort -unique -integer [lmap sram $members { [$sram getBBox] yMin }]]
        expect {[llength $xs] == 2 && [llength $ys] == 2} "macro: group $group is not a 2 x 2 block"
        dict set group_x $group [lindex $xs 0]
    }
    if {[dict size $group_x] == 4} {
        expect {max([dict get $group_x 0], [dict get $group_x 1]) < min([dict get $group_x 2], [dict get $group_x 3])} \
            "macro: groups 0 and 1 are not west of groups 2 and 3"
    }

    # lanes 4p to 4p+3 beside partition p
    foreach partition $partitions index {0 1 2 3} {
        set box [$partition getBBox]
        for {set lane [expr {4 * $index}]} {$lane < 4 * $index + 4} {incr lane} {
            foreach bterm [$block getBTerms] {
                if {![string match "lane${lane}_*" [$bterm getName]]} continue
                set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
                expect {$y >= [$box yMin] && $y <= [$box yMax]} \
                    "pins: [$bterm getName] is not beside [$partition getName]"
            }
        }
    }
    puts [format "comb_top: die %.3f x %.3f um (%.2f:1), %d scan flops" $die_width $die_height $ratio $flops]
}

# ============================================================================
# Verdict
# ============================================================================
# at most ten lines of each kind
set shown {}
foreach miss $misses {
    set kind [lindex [split $miss :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
        puts "MISS $miss"
    }
}
dict for {kind count} $shown {
    if {$count > 10} {
        puts "MISS $kind: [expr {$count - 10}] more"
    }
}
foreach miss $listed {
    puts "MISS $miss (listed in pending)"
}
puts "check_floorplan: $checked checks, [llength $misses] misses, [llength $listed] listed in pending"
if {[llength $misses]} {
    exit 1
}
