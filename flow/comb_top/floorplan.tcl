# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl

read_cell_libraries SS
read_verilog $build/synth/comb_top.v
link_design comb_top
set_wire_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ============================================================================
# Macros by query
# ============================================================================
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        comb_rp          { lappend partitions $inst }
        fakeram7_256x256 { lappend srams $inst }
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 16} {
    error "floorplan: expected 4 partitions and 16 SRAMs, found [llength $partitions] and [llength $srams]"
}

# u_rp0 .. u_rp3 from south to north
set partitions [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]
}}} $partitions]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master      [[lindex $srams 0] getMaster]
set sram_width       [microns [$sram_master getWidth]]
set sram_height      [microns [$sram_master getHeight]]

# Group and bank of each SRAM from its instance path (group g, bank b); the
# four banks of a group form one 2 x 2 block.
set sram_at {}
foreach sram $srams {
    set name [$sram getName]
    if {![regexp {group[^0-9]*([0-3])} $name -> group] || ![regexp {bank[^0-9]*([0-3])} $name -> bank]} {
        error "floorplan: no group and bank in the SRAM name $name"
    }
    dict set sram_at $group $bank $sram
}

# ============================================================================
# Outline
# ============================================================================
# West to east: lane pin strip, the partition stack, the spine, then two
# pairs of SRAM columns (groups 0 and 1, groups 2 and 3), each pair with its
# logic channel between the columns, and the decoder strip. The height is the
# partition stack with its channels, or twice the width if that is more.
set edge            4.32
set spine           20.0
set sram_halo       2.16
set sram_gap        4.32
set group_gap       8.64
set decoder_strip   10.8
set grid_x          0.432
set grid_y          2.16

# Channels between partitions stay under 12 um, and the stack pitch stays on
# the vertical grid.
set stack_pitch [snap_up [expr {$partition_height + 9.0}] $grid_y]
set partition_channel [expr {$stack_pitch - $partition_height}]
if {$partition_channel > 12.0} {
    error "floorplan: channel between partitions $partition_channel um is over 12 um"
}

# The top's own cells fill the spine, the bands north and south of the SRAMs
# and the logic channels to 45% at most; the logic channels widen from 12 um
# until they do.
set top_utilization 0.45
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set die_height [snap_up [expr {2 * $edge + 4 * $partition_height + 3 * $partition_channel}] $grid_y]
set sram_stack [expr {4 * $sram_height + 2 * $sram_gap + $group_gap}]

# The east part: spine, four SRAM columns with their halos, the gap between
# the column pairs, two logic channels (edge to edge) and the decoder strip.
proc east_width {channel} {
    global spine sram_halo sram_width sram_gap decoder_strip
    expr {$spine + 4 * $sram_width + 4 * $sram_halo + $sram_gap + 2 * $channel + $decoder_strip}
}

set band_height [expr {$die_height - $sram_stack - 2 * $edge}]
set logic_channel 12.0
while 1 {
    set east [east_width $logic_channel]
    set free [expr {$spine * ($die_height - 2 * $edge) + ($east - $spine) * $band_height \
                    + (2 * $logic_channel + $decoder_strip) * $sram_stack}]
    if {$cell_area / $free <= $top_utilization} break
    set logic_channel [expr {$logic_channel + $grid_x}]
}
set logic_channel [snap_up $logic_channel $grid_x]

set die_width [snap_up [expr {$edge + $partition_width + [east_width $logic_channel] + $edge}] $grid_x]

# The outline keeps the plan's 2:1; a partition stack shorter than that
# leaves the north-west corner to the top's own cells.
set die_height [expr {max($die_height, [snap_up [expr {2 * $die_width}] $grid_y])}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set stream [open $build/reports/floorplan.area w]
puts $stream [format "cell_area %.3f" $cell_area]
close $stream

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um (%.2f:1), partition channel %.2f um, logic channel %.2f um" \
          $cell_area $die_width $die_height [expr {$die_height / $die_width}] $partition_channel $logic_channel]

# ============================================================================
# Partitions
# ============================================================================
# Each partition sits on the west edge behind its four lanes, u_rp0 south.
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

set partition_x $edge
foreach partition $partitions index {0 1 2 3} {
    set y [expr {$edge + $index * $stack_pitch}]
    place_fixed $partition $partition_x $y R0
}

# ============================================================================
# SRAMs
# ============================================================================
# Columns 0 and 1 hold groups 0 (south) and 1, columns 2 and 3 groups 2 and
# 3. The pins of an SRAM lie on its west edge, so columns 0 and 2 are
# mirrored (MY) and every column faces the logic channel of its pair.
set spine_east [expr {$edge + $partition_width + $spine}]
set column_x [snap_up [expr {$spine_east + $sram_halo}] $grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $sram_width + $logic_channel}] $grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $sram_width + 2 * $sram_halo + $sram_gap}] $grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $sram_width + $logic_channel}] $grid_x]
set column_orient {MY R0 MY R0}

set stack_y [snap_up [expr {($die_height - $sram_stack) / 2}] $grid_y]
set row_y [list $stack_y \
               [snap_up [expr {$stack_y + $sram_height + $sram_gap}] $grid_y]]
lappend row_y [snap_up [expr {[lindex $row_y 1] + $sram_height + $group_gap}] $grid_y]
lappend row_y [snap_up [expr {[lindex $row_y 2] + $sram_height + $sram_gap}] $grid_y]

# bank b of group g: column 2 * (g / 2) + b % 2, row 2 * (g % 2) + b / 2
dict for {group banks} $sram_at {
    dict for {bank sram} $banks {
        set column [expr {2 * ($group / 2) + $bank % 2}]
        set row_index [expr {2 * ($group % 2) + $bank / 2}]
        place_fixed $sram [lindex $column_x $column] [lindex $row_y $row_index] [lindex $column_orient $column]
    }
}

# ============================================================================
# Halos and blockages
# ============================================================================
# Rows stop a halo short of every macro. Row pieces narrower than 6 um (the
# gap between the two column pairs, which faces no SRAM pin) are dropped.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 6.0 \
    -endcap_master TAPCELL_ASAP7_75t_L

# The channels between partitions carry wires to the partitions' edges, so
# only buffers may be placed there.
foreach lower [lrange $partitions 0 2] {
    set box [$lower getBBox]
    set channel [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
                     [expr {[$box yMax] + round($partition_channel * $dbu)}]]
    $channel setSoft
}

# ============================================================================
# Scan flops
# ============================================================================
source $root/flow/scan_swap.tcl

# Exceptions on swapped flops would be lost, so the constraints come after.
read_constraints func

# ============================================================================
# Pins
# ============================================================================
# Lanes 4p to 4p+3 enter on the west edge beside partition p; the decoder
# leaves on the east edge, AXI on the north edge, and the core clock, frame
# timer, resets and scan use the south edge east of the spine.
foreach partition $partitions index {0 1 2 3} {
    set low  [expr {$edge + $index * $stack_pitch + 1}]
    set high [expr {$edge + $index * $stack_pitch + $partition_height - 1}]
    set lanes {}
    for {set lane [expr {4 * $index}]} {$lane < 4 * $index + 4} {incr lane} {
        lappend lanes {*}[port_names "lane${lane}_clk lane${lane}_rst_n lane${lane}_valid lane${lane}_data*"]
    }
    set_io_pin_constraint -region left:$low-$high -pin_names $lanes
}

set_io_pin_constraint -region right:[expr {$stack_y}]-[expr {[lindex $row_y 3] + $sram_height}] \
    -pin_names [port_names {dec_*}]
set_io_pin_constraint -region top:$spine_east-[expr {$die_width - $edge}] \
    -pin_names [port_names {cfg_clk cfg_rst_n s_axi_*}]
set_io_pin_constraint -region bottom:$spine_east-[expr {$die_width - $edge}] \
    -pin_names [port_names {core_clk core_rst_n ft_* scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps and power grid
# ============================================================================
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

source $root/flow/comb_top/pdn.tcl

save_stage floorplan
