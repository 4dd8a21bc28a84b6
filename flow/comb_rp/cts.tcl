# ----------------------------------------------------------------------------
# cts.tcl : partition scan chains, clock trees and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/common.tcl
source $root/flow/corners.tcl

read_db [stage_file place odb]
set_mode func
read_constraints func
set_wire_parasitics
bar_cells

set block [ord::get_db_block]
set functional_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port meets a buffer only. Clock and constant ports are
# left out here, and the scan ports get theirs with the chains.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ============================================================================
# Scan chains
# ============================================================================
# chains 0 to 3 on core_clk, one on each lane clock
set scan_chains {
    core_clk  {0 1 2 3}
    lane0_clk 4
    lane1_clk 5
    lane2_clk 6
    lane3_clk 7
}
source $root/flow/scan_stitch.tcl

# scan_en reaches every scan flop and clock gate: one port buffer here, and
# its tree from repair_design once the shift mode is loaded.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_en_buffer -net_name scan_en_tree

# ============================================================================
# Clock muxes
# ============================================================================
# The placer pulls every clock mux toward the scan clock pin, up to 60 um
# from its own clock pin. Each is moved beside its functional clock pin,
# where the tree starts.
set core [$block getCoreArea]
foreach port $functional_clocks {
    set pin [[$block findBTerm $port] getBBox]
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set width  [[$mux getMaster] getWidth]
    set height [[$mux getMaster] getHeight]
    set x [expr {min(max([$pin xMin] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $mux setLocation $x $y
}

detailed_placement
check_placement

# ============================================================================
# Clock trees
# ============================================================================
# Insertion from the partition pin: core_clk at most 250 ps, each lane clock
# at most 380 ps with 60 ps of skew. Without a skew bound the tree builder
# spends skew on timing. SLVT buffers take about 15% off each level.
estimate_parasitics -placement
build_clock_tree 40 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
               BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 32

# The tree builder also puts two levels of buffers on the few microns from
# each clock pin to its mux, 35 ps of insertion. One small buffer there is
# enough to give the pin the port buffer that sign-off wants.
set pin_buffers {}
foreach port $functional_clocks {
    lappend pin_buffers {*}[get_cells -quiet clkbuf_*_$port]
}
if {[llength $pin_buffers]} {
    remove_buffers $pin_buffers
}
foreach port $functional_clocks {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_SL \
        -buffer_name ${port}_buffer -net_name ${port}_mux
}
detailed_placement

# In shift mode scan_clk reaches every tree through its mux, the lane muxes
# up to 150 um from the scan clock pin. A tree on the scan clock net alone
# balances the five trees against each other for shift.
define_shift_scenes
read_sdc -mode shift $root/constraints/comb_rp.shift.sdc
set_mode shift
build_clock_tree 40 -clk_nets [get_nets scan_clk] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
               BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_mode func

set ::clock_tree_built 1
read_mode_constraints
write_mode_sdc func  $build/reports/cts.func.sdc
write_mode_sdc shift $build/reports/cts.shift.sdc

# ============================================================================
# Timing repair
# ============================================================================
# Hold keeps 15 ps in hand, for routing and for flat timing in the top,
# where hold inside a partition reads 4 to 6 ps worse than alone.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
remove_unloaded_repeaters
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_scene_slacks cts
report_insertion cts $functional_clocks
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
