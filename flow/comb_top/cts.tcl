# ----------------------------------------------------------------------------
# cts.tcl : top scan chains, clock trees and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl
source $root/flow/comb_top/clocks.tcl

read_db [stage_file place odb]
set_mode func
read_constraints func
set_top_wire_parasitics
bar_cells

set block [ord::get_db_block]
set delay_cells  {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Clock nets above the leaves on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# ============================================================================
# Port buffers
# ============================================================================
# Clock and constant ports are left out here. The scan inputs of the top's
# own chains get their buffers with the chains, and the other ports under
# case analysis get theirs below.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ============================================================================
# Scan chains
# ============================================================================
# chains 32 to 35 on core_clk, 36 on cfg_clk; chains 0 to 31 belong to the
# partitions and pass through the top
set scan_chains {
    core_clk {32 33 34 35}
    cfg_clk  36
}
source $root/flow/scan_stitch.tcl

# The ports under case analysis, scan_en and scan_mode among them, get
# their buffers here, and the partitions' scan ports too.
foreach port [port_names {scan_en scan_mode scan_in[*] scan_out[*]}] {
    buffer_port_net $port
}

# ============================================================================
# Clock muxes and pins
# ============================================================================
# Each clock mux goes beside its functional clock pin, where the tree
# starts: core_clk on the south edge, cfg_clk on the north edge.
set mux_clocks {core_clk cfg_clk}
set core [$block getCoreArea]
foreach port $mux_clocks {
    set pin [[$block findBTerm $port] getBBox]
    set mux [clock_mux $port]
    set width  [[$mux getMaster] getWidth]
    set height [[$mux getMaster] getHeight]
    set x [expr {min(max([$pin xMin] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $mux setLocation $x $y
}

# Placement repair buffered the scan clock net as data. Those buffers go, so
# that the scan clock tree below starts at the pin.
remove_net_buffers scan_clk

detailed_placement
check_placement

# The tree builder moved the core_clk mux 320 um north, to the middle of its
# registers, and scan_clk then reached it over a long wire that repair had
# buffered. Each mux is fixed beside its pin before the tree is built.
foreach port $mux_clocks {
    [clock_mux $port] setPlacementStatus FIRM
}

# ============================================================================
# Scan clock net
# ============================================================================
# In shift mode scan_clk reaches the core_clk mux beside its pin, the
# cfg_clk mux on the north edge and the four partitions on the west side.
# The tree builder, run on the scan clock net after the functional trees,
# also rebuilt those behind the muxes and doubled the skew of the core_clk
# tree, so the net gets a pin buffer and a chain of repeaters to each far
# load instead. Delay cells balance the two muxes below.
buffer_port_net scan_clk BUFx8_ASAP7_75t_SL
set scan_source [port_location scan_clk]
repeat_to_pins [mux_pins_from [clock_mux cfg_clk] scan_clk] $scan_source 90.0 BUFx8_ASAP7_75t_SL scan_cfg
foreach partition {u_rp0 u_rp1 u_rp2 u_rp3} {
    repeat_to_pins [list $partition/scan_clk] $scan_source 90.0 BUFx8_ASAP7_75t_SL scan_$partition
}

# ============================================================================
# Clock trees
# ============================================================================
# The SRAMs would share the partitions' macro tree and be clocked far ahead
# of the registers, so their clock pins are taken off here and hung on the
# register tree below. The partitions' core_clk pins stay: the tree builder
# reads their insertion from the partition's timing view and balances the
# partitions' registers against the top's.
set sram_clock_pins [detach_sram_clocks]

# The clock gates of the top drive 150 to 500 flops each. Resizing them to
# SLVT during the tree takes 30 to 40 ps off their branches, which set the
# insertion of the whole tree.
unset_dont_use [get_lib_cells */ICGx*_ASAP7_75t_SL]

estimate_parasitics -placement
build_clock_tree 40 \
    -buf_list $tree_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 32
bar_cells

# As in the partition, the buffers that the tree builder puts between each
# clock pin and its mux are replaced by one BUFx4.
set pin_buffers {}
foreach port $mux_clocks {
    lappend pin_buffers {*}[get_cells -quiet clkbuf_*_$port]
}
if {[llength $pin_buffers]} {
    remove_buffers $pin_buffers
}
foreach port $mux_clocks {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_SL -location [port_location $port] \
        -buffer_name ${port}_buffer -net_name ${port}_mux
}
detailed_placement

# flops of each clock, for the balance of the trees below
set core_flops [lmap pin [flop_clock_pins core_clk] { get_full_name $pin }]
set cfg_flops  [lmap pin [flop_clock_pins cfg_clk] { get_full_name $pin }]

# ============================================================================
# Lane clocks
# ============================================================================
# The lane clocks only pass through the top, from the west pins to the
# partitions' lane clock pins a few microns away. The tree builder puts up
# to three buffers on each; one buffer at the pin, as every port has, is
# all they keep.
foreach port [port_names lane*_clk] {
    remove_net_buffers $port
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location [port_location $port] \
        -buffer_name ${port}_buffer -net_name ${port}_pin
}
detailed_placement

# ============================================================================
# SRAM clocks
# ============================================================================
# Each SRAM gets a buffer of its own on the register tree, at a tap whose
# arrival puts the SRAM clock about 60 ps ahead of the registers, so that
# the read data have that much more time.
estimate_parasitics -placement
hang_sram_clocks cts $sram_clock_pins 60.0 4
detailed_placement

# ============================================================================
# cfg_clk
# ============================================================================
# The cfg_clk tree is small and ends far ahead of the core_clk tree. Delay
# cells in front of its mux bring its flops to the mean of the core_clk
# flops, for the synchronous paths between the two, in func mode alone.
estimate_parasitics -placement
delay_mux_input cfg_clk cfg_clk $delay_cells $cfg_flops cfg_clk SS \
    [mean_arrival $core_flops core_clk SS] cfg_clk
detailed_placement

# ============================================================================
# Scan clock balance
# ============================================================================
# Delay cells in front of the mux whose flops see scan_clk first balance
# the two trees for shift.
define_top_shift_scenes
read_shift_constraints
set_mode shift
set_propagated_clock [get_clocks scan_clk]
set_mode func
estimate_parasitics -placement
balance_shift $core_flops $cfg_flops $delay_cells scan
balance_partition_scan $delay_cells scan_pin
detailed_placement

protect_scan_clock 1

set ::clock_tree_built 1
read_mode_constraints
write_mode_sdc func  $build/reports/cts.func.sdc
write_mode_sdc shift $build/reports/cts.shift.sdc

estimate_parasitics -placement
report_scene_slacks cts_tree
report_top_clocks cts_tree

# ============================================================================
# Timing repair
# ============================================================================
# The top misses core_clk by about 5% after the tree, in the multiplier of
# the drain scaling and at a few ports. Repair goes on past the worst end
# and weighs area lightly, since the core has room.
keep_port_buffers
set_repair_policy 20 high
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
remove_unloaded_repeaters
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_scene_slacks cts
report_top_clocks cts
report_clock_slacks cts
report_flavours cts
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 \
        -format full_clock_expanded > $build/reports/cts.$scene.setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 \
        -format full_clock_expanded > $build/reports/cts.$scene.hold.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
        > $build/reports/cts.$scene.electrical.rpt
}
report_design_area > $build/reports/cts.area.rpt

save_stage cts
