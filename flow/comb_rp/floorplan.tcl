# ----------------------------------------------------------------------------
# floorplan.tcl : partition outline, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

read_cell_libraries SS
read_verilog $build/synth/comb_rp.v
link_design comb_rp
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The outline was fixed at RTL freeze (75.84 x 113.472 um), sized then from
# the synthesized cell area, with each plain flop counted at the size of its
# scan twin, for a start utilization of 68% and the 2:3 outline of the plan.
# Later RTL changes keep it, so that the abstract and the top's floorplan
# stay; the cell area below is reported against it.
set die_width   75.840
set die_height  113.472
set site        0.054
set row         0.270
set margin_x    0.432
set margin_y    0.540

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

# core on the site and row grid
set core_width  [snap_down [expr {$die_width  - 2 * $margin_x}] [expr {4 * $site}]]
set core_height [snap_down [expr {$die_height - 2 * $margin_y}] [expr {2 * $row}]]
set core_x [snap_up [expr {($die_width - $core_width) / 2}] $site]
set core_y [snap_up [expr {($die_height - $core_height) / 2}] $row]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set stream [open $build/reports/floorplan.area w]
puts $stream [format "cell_area %.3f" $cell_area]
close $stream

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core utilization %.1f%%" \
          $cell_area $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

# ============================================================================
# Scan flops
# ============================================================================
source $root/flow/scan_swap.tcl

# Exceptions on swapped flops would be lost, so the constraints come after.
read_constraints func

# ============================================================================
# Pins
# ============================================================================
# Lanes enter from the west, lane 0 at the south end, in the order of the
# link columns. Everything on core_clk faces the spine in the east, and scan
# takes the south end of the east edge.
set lane_span [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
    set low  [expr {$lane * $lane_span + 1}]
    set high [expr {($lane + 1) * $lane_span - 1}]
    set_io_pin_constraint -region left:$low-$high \
        -pin_names [port_names "lane${lane}_clk lane${lane}_rst_n lane${lane}_valid lane${lane}_data*"]
}

set scan_top [expr {0.12 * $die_height}]
set_io_pin_constraint -region right:1-$scan_top \
    -pin_names [port_names {scan_clk scan_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region right:[expr {$scan_top + 1}]-[expr {$die_height - 1}] \
    -pin_names [port_names {core_clk core_rst_n cfg_enable hdr_* op_* evt_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps and power grid
# ============================================================================
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

source $root/flow/comb_rp/pdn.tcl

save_stage floorplan
