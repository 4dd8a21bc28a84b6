# ----------------------------------------------------------------------------
# eco.tcl : functional patch of the routed partition
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
define_shift_scenes
read_mode_constraints
set_wire_parasitics
bar_cells

set block [ord::get_db_block]
source $::env(ECO_PATCH)

# Names with brackets are kept escaped in the database.
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "eco: no [string tolower $kind] $name in the database"
    }
    return $object
}

proc is_sequential {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# ============================================================================
# Start state
# ============================================================================
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]

set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# ============================================================================
# Patch cells and nets
# ============================================================================
set touched {}
set new_cells {}

foreach name $eco_nets {
    lappend touched [odb::dbNet_create $block $name]
}

foreach cell $eco_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name in the libraries"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach connection $eco_connections {
    lassign $connection cell pin kind name
    set net [find_object Net $name]
    [[find_object Inst $cell] findITerm $pin] connect $net
    lappend touched $net
}

# Each changed register input leaves its old net for the patch's.
set released {}
foreach root $eco_roots {
    lassign $root register pin kind name
    set inst [find_object Inst $register]
    if {![is_sequential $inst]} {
        error "eco: $register is no register"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_object Net $name]
    lappend released $old_net
    lappend touched $old_net
    puts "eco: $register/$pin moves from [$old_net getName] to $name"
}

# ============================================================================
# Dead gates
# ============================================================================
# Gates that fed only the old inputs go, back to the first gate that still
# has a load. Registers and clock gates always stay.
set removed {}
set nets $released
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[loads_of $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_sequential $inst]} continue
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend nets $input_net
            lappend touched $input_net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead gates removed"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell goes to the middle of the cells that it joins. The fill
# around that spot is taken out, every start cell is locked, and the
# legalizer puts the new cell into the freed sites.
set window_x 1.0
set window_y 0.1
set units [$block getDbUnitsPerMicron]
set fill_removed {}
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set left   [expr {$x - round($window_x * $units)}]
    set right  [expr {$x + round($window_x * $units)}]
    set bottom [expr {$y - round($window_y * $units)}]
    set top    [expr {$y + round($window_y * $units)}]
    foreach other [$block getInsts] {
        if {![string match FILLER* [[$other getMaster] getName]]} continue
        set bbox [$other getBBox]
        if {[$bbox xMax] > $left && [$bbox xMin] < $right && [$bbox yMax] > $bottom && [$bbox yMin] < $top} {
            lappend fill_removed [$other getName]
            odb::dbInst_destroy $other
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose
global_connect

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
              [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $build/reports/eco.drc.rpt \
    -verbose 1

check_antennas -report_file $build/reports/eco.antenna.rpt

# ============================================================================
# Record
# ============================================================================
set stream [open $build/reports/eco.changes.rpt w]
puts $stream "cells at the start        [format %7d $start_cells]"
puts $stream "patch cells added         [format %7d [llength $new_cells]]"
puts $stream "dead gates removed        [format %7d [llength $removed]]"
puts $stream "fill cells taken out      [format %7d [llength $fill_removed]]"
puts $stream "nets rewired              [format %7d [llength $touched]]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $stream [format "added    %-24s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
foreach item $removed {
    puts $stream "removed  $item"
}
foreach name $fill_removed {
    puts $stream "fill     $name"
}
foreach net $touched {
    puts $stream "net      [$net getName]"
}
close $stream

save_stage route
