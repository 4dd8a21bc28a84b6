# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed DEF from the kit's layers
# ----------------------------------------------------------------------------
# The flow's databases carry the platform's per-layer wire estimates, which
# the extractor then takes for the metal resistance. This extraction reads
# the layout from its DEF on the kit's LEF alone, so that the extraction
# rules give the wire resistance, and takes the via resistance from the
# platform's settings (kilohms there, ohms in the database).
set_thread_count 6

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
set stream [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "extract: no cut layer $via in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $stream
if {$vias == 0} {
    error "extract: no via resistance found in the platform's settings"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
