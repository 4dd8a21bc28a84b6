# ----------------------------------------------------------------------------
# bump_sources.tcl : supply feed points under the top's bump sites
# ----------------------------------------------------------------------------
# Writes the sign-off configuration's feed points from the routed top, read
# from BUMP_DESIGN, into BUMP_OUTPUT. Each rail has bumps of 16 um on a 50 um
# pitch over its M9 straps, VDD at y = 25 + 50k and VSS at y = 50 + 50k, and
# each bump feeds its strap at three points 6 um apart.
set pitch   50.0
set first   [dict create VDD 25.0 VSS 50.0]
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

foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $straps] == 0} {
        puts "bump_sources: $net has no M9 strap"
        exit 1
    }
    set points {}
    set bumps 0
    foreach strap [lsort -real -index 0 $straps] {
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
    puts $output "# $net: $bumps bumps on [llength $straps] straps"
    puts $output "sources.$net = \["
    puts $output "    [join $points ",\n    "],"
    puts $output "\]"
    puts "bump_sources: $net $bumps bumps on [llength $straps] straps"
}
close $output
