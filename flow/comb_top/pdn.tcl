# ----------------------------------------------------------------------------
# pdn.tcl : top power grid from M1 rails to M8 and M9 straps
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.16
# M8 and M9 carry power alone, at their widest (2 um), each rail every
# 10.8 um on M8 and every 10 um on M9. The bumps of each rail sit on M9 at a
# 50 um pitch, VSS half a pitch from VDD in both directions; on a 10 um strap
# pitch every fifth strap of each rail lies under a bump column.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.4   -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 11.7

# Via arrays above M6 keep the deck's cut spacing only at these pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: supply pins are M4 straps, reached by M5 straps over the macro
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: supply pins are M6 straps, reached by the M7 straps
define_pdn_grid -name partition -macro -cells comb_rp -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
