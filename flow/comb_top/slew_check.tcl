# ----------------------------------------------------------------------------
# slew_check.tcl : pins near the slew limit on the extracted routes
# ----------------------------------------------------------------------------
# The router's timer found no slew miss on the routed top where sign-off
# found a pin 15% over the limit, on a long net behind a small buffer. This
# session times the routed DEF in OpenROAD's timer, on the extraction that
# sign-off makes, and lists every pin above 90% of its limit at SS for the
# ECO stage.
source $::env(FLOW_ROOT)/flow/common.tcl

read_cell_libraries SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_macro_lefs
read_def $::env(SLEW_DEF)

set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
read_spef $::env(SLEW_SPEF)

# 10% of the cells' slew limit (320 ps in every corner's Liberty) in hand. A
# design limit replaces Liberty's where it is the tighter one.
set_max_transition [expr {0.9 * 320.0}] [current_design]
report_check_types -max_slew -violators -digits 1 > $::env(SLEW_LIST).report

set stream [open $::env(SLEW_LIST).report]
set lines [split [read $stream] \n]
close $stream
set loads [dict create]
foreach line $lines {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
        dict set loads $pin [list $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
        error "slew check: unread report line: $line"
    }
}

set stream [open $::env(SLEW_LIST) w]
puts $stream [format "%-44s %-44s %8s %8s" load driver limit_ps slew_ps]
dict for {name values} $loads {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_name [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
    puts $stream [format "%-44s %-44s %8s %8s" $name $driver_name {*}$values]
}
close $stream
puts "slew check: [dict size $loads] pins above the limit with 10% in hand"
