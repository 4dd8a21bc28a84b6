# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to ASAP7 scan flops
# ----------------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold flavour, under the same
# name. SE joins scan_en; SI takes the flop's own QN until the chains are
# stitched after placement, so that no input floats.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan flop for $master_name"
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr swapped
}

# Any flop left without a scan twin stops the flow here.
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops"
