# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
# Arguments: top, output folder, file list, SDC, then black boxes and
# macro Liberty files as name=... words.

lassign $argv top out_dir file_list sdc
set blackboxes {}
set macro_libs {}
foreach word [lrange $argv 4 end] {
    lassign [split $word =] key value
    switch $key {
        blackbox  { lappend blackboxes $value }
        macro_lib { lappend macro_libs $value }
        default   { error "synth.tcl: unknown argument $word" }
    }
}

set_thread_count 6

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first, so that flops, ties and buffers default to it; macros last,
# because the first file sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL R} {
    foreach file [list \
            asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$file
    }
}
foreach file $macro_libs {
    read_liberty $file
}

# Only flops with a scan twin (DFFHQN -> SDFH) may be mapped; the scan cells
# themselves come in after the floorplan.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN*
    DHL* DLL* SDFH* SDFL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set files {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# Registers keep their names and polarity for the sign-off RTL check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $sdc

# clock gates stay, also those whose enable is constant
set gates [get_cells *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# inner stages guide equivalence checking and leave the netlist as it is
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
report_estimate -path_count 5
