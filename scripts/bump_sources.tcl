# ----------------------------------------------------------------------------
# bump_sources.tcl : supply feed points under the top's bump sites
# ----------------------------------------------------------------------------
# Writes the sign-off configuration's feed points from the routed top, read
# from BUMP_DESIGN, into BUMP_OUTPUT. Each rail has bumps of 16 um on a 50 um
# pitch, in columns at x = 41.02 + 50k (VDD) and 16.02 + 50k (VSS) and rows
# at y = 25 + 50k (VDD) and 50 + 50k (VSS). Each bump feeds the M9 strap
# under its column at three points 6 um apart. M9 holds more straps than
# bump columns; those between columns get no feed of their own.
set pitch   50.0
set first   [dict create VDD 25.0 VSS 50.0]
set column_first [dict create VDD 41.02 VSS 16.02]
set offsets {-6.0 0.0 6.0}
set margin  8.0

read_db $::env(BUMP_DESIGN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set top   [expr {[$die yMax] / double($dbu)}]

set output [open $::env(BUMP_OUTPUT) w]
puts $output "# ----------------------------------------------------------------------------"
puts $output "# comb_top.bumps.toml : supply feed points, written by scripts/bump_sources.tcl"
puts $output "# ----------------------------------------------------------------------------"
puts $output "# Generated from the routed top by 'make bump-sources'; not edited by hand."
puts $output "\[power\]"

proc m9_straps {block net dbu} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return [lsort -real -index 0 $straps]
}

foreach net {VDD VSS} {
    set straps [m9_straps $block $net $dbu]
    if {[llength $straps] == 0} {
        puts "bump_sources: $net has no M9 strap"
        exit 1
    }

    # straps under the bump columns
    set columns {}
    set right [expr {[lindex $straps end 0] + 0.5}]
    for {set x [dict get $column_first $net]} {$x < $right} {set x [expr {$x + $pitch}]} {
        set found 0
        foreach strap $straps {
            if {abs([lindex $strap 0] - $x) < 0.5} {
                lappend columns $strap
                incr found
            }
        }
        if {!$found} {
            puts [format "bump_sources: no %s strap under the bump column at x = %.3f" $net $x]
            exit 1
        }
    }

    set points {}
    set bumps 0
    foreach strap $columns {
        lassign $strap x low high
        for {set y [dict get $first $net]} {$y < $top} {set y [expr {$y + $pitch}]} {
            if {$y - $margin < $low || $y + $margin > $high} continue
            incr bumps
            foreach offset $offsets {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    if {$bumps == 0} {
        puts "bump_sources: no bump site lies on a $net strap"
        exit 1
    }
    puts $output "# $net: $bumps bumps on [llength $columns] of [llength $straps] straps"
    puts $output "sources.$net = \["
    puts $output "    [join $points ",\n    "],"
    puts $output "\]"
    puts "bump_sources: $net $bumps bumps on [llength $columns] of [llength $straps] straps"
}
close $output
