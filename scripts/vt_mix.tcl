# ----------------------------------------------------------------------------
# vt_mix.tcl : cells by threshold flavour and the SLVT share
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/vt_mix.tcl LEVEL_FILE [PARTITION_FILE]
# Each file is a gate-level netlist (.v) or a DEF (.def); a database (.odb) is
# read only inside the router, with the file names in VT_MIX_FILES. With a
# partition file the overall count adds each of its copies in the level.

set slvt_limit 25.0

# Physical-only cells hold no logic, so they count apart from the share.
set physical_pattern {^(TAPCELL|FILLER|FILLERxp5|DECAP)}

proc fail {message} {
    puts $message
    puts FAIL
    exit 1
}

proc new_count {} {
    return [dict create SL 0 L 0 R 0 physical 0 other {}]
}

# One instance of a cell: threshold flavour, physical cell or another cell
proc add_cell {countName cell} {
    upvar $countName count
    if {[regexp $::physical_pattern $cell]} {
        dict incr count physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict incr count $flavour
    } else {
        dict lappend count other $cell
    }
}

# ============================================================================
# Readers
# ============================================================================
proc read_netlist {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    # endmodule has no semicolon
    regsub -all {\mendmodule\M} $text {; endmodule ;} text

    set count [new_count]
    set modules {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [regexp -inline {^\S+} $statement] 0]
        switch -- $keyword {
            module {
                regexp {^module\s+(\S+?)\s*[(;]} "$statement;" -> name
                lappend modules $name
                continue
            }
            endmodule - input - output - inout - wire - reg - tri - assign -
            supply0 - supply1 - `timescale - `celldefine - `endcelldefine {
                continue
            }
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} \
                  $statement -> cell]} {
            fail "$path: statement not understood: [string range $statement 0 80]"
        }
        add_cell count $cell
    }
    if {[llength $modules] != 1} {
        fail "$path: [llength $modules] modules; a flat netlist of one module is expected"
    }
    dict set count module [lindex $modules 0]
    return $count
}

proc read_def {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    if {![regexp {\nDESIGN\s+(\S+)\s*;} $text -> design]} {
        fail "$path: no DESIGN statement"
    }
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "$path: no COMPONENTS section"
    }
    set section [string range $text $start+1 $end-1]
    if {![regexp {^COMPONENTS\s+(\d+)\s*;} $section header declared]} {
        fail "$path: COMPONENTS header not understood"
    }
    set body [string range $section [string length $header] end]
    set count [new_count]
    set seen 0
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+\S+\s+(\S+)} $statement -> cell]} {
            fail "$path: component not understood: [string range $statement 0 80]"
        }
        add_cell count $cell
        incr seen
    }
    if {$seen != $declared} {
        fail "$path: $seen components read, $declared declared"
    }
    dict set count module $design
    return $count
}

proc read_database {path} {
    if {[llength [info commands ord::get_db_block]] == 0} {
        fail "$path: a database can only be read inside the router"
    }
    if {[catch {read_db $path} message]} {
        fail "$path: $message"
    }
    set block [ord::get_db_block]
    set count [new_count]
    foreach inst [$block getInsts] {
        add_cell count [[$inst getMaster] getName]
    }
    dict set count module [$block getName]
    return $count
}

proc read_cells {path} {
    if {![file readable $path]} {
        fail "$path not found"
    }
    switch -glob -- $path {
        *.v - *.v.gz - *.sv { return [read_netlist $path] }
        *.def               { return [read_def $path] }
        *.odb               { return [read_database $path] }
    }
    fail "$path: not a netlist (.v), DEF or database (.odb)"
}

# ============================================================================
# Counts
# ============================================================================
set files [expr {[info exists env(VT_MIX_FILES)] ? $env(VT_MIX_FILES) : $argv}]
if {[llength $files] < 1 || [llength $files] > 2} {
    fail "give one file, or a level and its partition"
}

set levels {}
foreach path $files {
    lappend levels [read_cells $path]
}

# partition copies in the level, and cells that are neither
set level [lindex $levels 0]
set copies 0
set unknown {}
if {[llength $levels] == 2} {
    set partition [lindex $levels 1]
    if {[llength [dict get $partition other]] != 0} {
        fail "[lindex $files 1]: cells of no flavour: [lsort -unique [dict get $partition other]]"
    }
    set partition_module [dict get $partition module]
}
foreach cell [dict get $level other] {
    if {[info exists partition_module] && $cell eq $partition_module} {
        incr copies
    } elseif {[regexp {^fakeram} $cell]} {
        dict incr level macros
    } else {
        lappend unknown $cell
    }
}
if {[llength $unknown] != 0} {
    fail "[lindex $files 0]: cells of no flavour: [lsort -unique $unknown]"
}
if {[llength $levels] == 2 && $copies == 0} {
    fail "[lindex $files 0] holds no copy of $partition_module"
}

proc row {label count} {
    set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
    if {$total == 0} {
        fail "$label: no standard cells"
    }
    set share [expr {100.0 * [dict get $count SL] / $total}]
    set result [expr {$share > $::slvt_limit ? "FAIL" : "PASS"}]
    puts [format "%-22s %8d %8d %8d %8d %7.1f %6.1f  %s" $label $total [dict get $count SL] \
              [dict get $count L] [dict get $count R] $share $::slvt_limit $result]
    return $result
}

puts [format "%-22s %8s %8s %8s %8s %7s %6s  %s" level cells SLVT LVT RVT "SLVT %" limit result]
set results {}
lappend results [row [dict get $level module] $level]
if {[llength $levels] == 2} {
    lappend results [row $partition_module $partition]
    set overall [new_count]
    foreach flavour {SL L R} {
        dict set overall $flavour [expr {[dict get $level $flavour] + $copies * [dict get $partition $flavour]}]
    }
    lappend results [row "overall ($copies x $partition_module)" $overall]
}
foreach count $levels path $files {
    if {[dict get $count physical] != 0} {
        puts "$path: [dict get $count physical] physical-only cells not counted"
    }
}
if {[dict exists $level macros]} {
    puts "[lindex $files 0]: [dict get $level macros] memory macros not counted"
}

if {"FAIL" in $results} {
    puts FAIL
    exit 1
}
puts PASS
