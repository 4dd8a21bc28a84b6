.. ----------------------------------------------------------------------------
.. README.rst : table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

====
Runs
====

1 Runs table
============

Every run that decided something is listed below, in order. Slack is the
worst setup slack of core_clk at the slow corner (SS) and the worst hold
slack at the fast corner (FF), in ps. Before the clock tree, clocks are ideal
and wires are estimated from placement. Area is the cell area that the
flow's area report gives, SRAMs and partitions included at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis and placement
     - 0a834d6
     - comb_rp
     - placement
     - +19.8
     - 0
     - +20 (SS)
     - n/a
     - n/a
     - 5,861
     - partition sizes in the floorplan script
   * - clock tree, routing, fill
     - 4eef3ee
     - comb_rp
     - GDS
     - +24.3
     - 0
     - +13.1
     - 0
     - 0
     - 6,243
     - ``comb_rp_clock_insertion``, ``comb_rp_shift_clock``,
       ``comb_rp_scan_chains``, ``comb_rp_route``
   * - whole sign-off
     - 4eef3ee
     - comb_rp
     - sign-off
     - +28.8
     - 0
     - +12.9
     - 0
     - 0
     - 6,243
     - ``comb_rp_signoff``
   * - scan outputs budgeted, rebuilt
     - ca8c017
     - comb_rp
     - GDS
     - +17.7
     - 0
     - +13.4
     - 0
     - 0
     - 6,245
     - ``comb_rp_signoff``, section 4
   * - first placement with the combining core
     - 9b9c2e4
     - comb_top
     - placement
     - -329.0
     - -38,557.6
     - n/a
     - n/a
     - n/a
     - 89,776
     - ``comb_top_place``
   * - pipelined combining core
     - 182ac73
     - comb_top
     - placement
     - -11.8
     - -67.9
     - +11.2 (SS)
     - n/a
     - n/a
     - 90,186
     - ``comb_top_place``
   * - clock tree, routing, fill
     - 76717cc
     - comb_top
     - GDS
     - +2.5
     - 0
     - +13.6
     - 1 edge by one track
     - 0
     - 92,819
     - ``comb_top_clock_tree``, ``comb_top_route``
   * - first whole sign-off, partial (stopped)
     - b528e37
     - comb_top
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 92,819
     - ``comb_top_signoff``, section 1
   * - first flat timing
     - b528e37
     - both
     - flat timing
     - +10.2
     - 0
     - -143.0 (shift)
     - n/a
     - n/a
     - n/a
     - ``flat_timing``
   * - cell selects, shift views, whole sign-off
     - cf88407
     - comb_rp
     - sign-off (PASS)
     - +24.1
     - 0
     - +13.0
     - 0
     - 0
     - 6,339
     - ``comb_rp_signoff``, section 5
   * - cell selects, scan clock at the partitions
     - cf88407
     - comb_top
     - GDS
     - -32.2
     - -358.1
     - +13.5
     - 2 tracks
     - 0
     - 91,585
     - ``comb_top_signoff``, ``flat_timing``

   * - supply grid trials ir_A and ir_B on the routed top
     - cf88407
     - comb_top
     - drop check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 91,585
     - ``comb_top_grid``
   * - repair margins, whole sign-off
     - b242f22
     - comb_rp
     - sign-off (PASS)
     - +24.1
     - 0
     - +12.7
     - 0
     - 0
     - 6,359
     - ``comb_rp_signoff``, section 6
   * - port stage, muxes at their pins, new grid
     - b242f22
     - comb_top
     - GDS
     - +26.0
     - 0
     - +8.8
     - n/a
     - 0
     - n/a
     - ``comb_top_closure``, ``flat_timing``, section 5
   * - scan balance on extracted routes
     - 7e0182b
     - comb_top
     - GDS
     - +21.1
     - 0
     - +14.3
     - 1 edge by one track
     - 0
     - 91,644
     - ``comb_top_closure``, ``flat_timing``, section 5

   * - whole sign-off on the closing layouts
     - 7e0182b
     - comb_top
     - sign-off (PASS)
     - +24.4
     - 0
     - +13.5
     - 1 edge by one track
     - 0
     - 91,644
     - ``comb_top_signoff``, section 5
   * - CI function steps on a clean checkout (failed)
     - 90acc23
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ci_function_memory``
   * - CI and recording runs from a fresh clone (top's run cut off)
     - da36883
     - both
     - CI, comb_rp sign-off (PASS)
     - +24.1
     - 0
     - +12.7
     - 0
     - 0
     - 6,359
     - ``clean_checkout_signoff``, section 1
   * - release runs from a fresh clone
     - 66269e3
     - both
     - sign-off (PASS) at both levels
     - +24.4
     - 0
     - +13.5
     - 1 edge by one track
     - 0
     - 91,644
     - ``clean_checkout_signoff``
   * - release 1.1: ECO of the routed partition (one AND3 added)
     - 5c93be1
     - comb_rp
     - GDS
     - +24.1
     - 0
     - +12.7
     - n/a
     - 0
     - 6,359
     - ``release_1_1_eco``
   * - release 1.1: recording and release runs from a fresh clone
     - 5c93be1
     - both
     - sign-off (PASS) at both levels
     - +24.4
     - 0
     - +13.5
     - n/a
     - 0
     - 91,644
     - ``release_1_1_eco``, section 5
   * - release 1.1: overfill case for two mutants, the top timed in shift
       with the partition's shift views
     - 085059e
     - both
     - sign-off: comb_rp PASS (release run), comb_top OPEN (recording run)
       and FAIL (release run) on shift hold at FF
     - +24.4
     - 0
     - -10.1
     - n/a
     - 0
     - 91,644
     - ``release_1_1_eco``, section 9
   * - release 1.1: hold slack of the held ports in shift, top view and
       flat, OpenROAD's extraction
     - f89759a
     - both
     - own check (FAIL, 53 misses of the 5 ps margin)
     - n/a
     - n/a
     - -10.2
     - n/a
     - n/a
     - n/a
     - ``held_ports_shift``

   * - release 1.2: repaired RTL, partition on the outline sized from the
       cell area
     - b178584 to 7fcbc34
     - comb_rp
     - sign-off (FAIL on the die-area goal, 8627.5 against 8606 um2)
     - +26.3
     - 0
     - +12.1
     - 0
     - 0
     - 6,485
     - ``release_1_2``, section 4
   * - release 1.2: top with the partition's shift views, before the second
       repair on the extracted routes
     - 24ee633
     - comb_top
     - GDS (flow's final report: shift hold -7.0 ps at FF)
     - +15.7
     - 0
     - -7.0
     - 0
     - 0
     - n/a
     - ``release_1_2``, section 3
   * - release 1.2: both levels from the repaired RTL, outline fixed at
       freeze, second hold repair on the extracted routes
     - 598dbef
     - comb_rp
     - sign-off (PASS, recording run)
     - +24.4
     - 0
     - +12.2
     - 0
     - 0
     - 6,511
     - ``release_1_2``, section 4
   * - release 1.2, top
     - 598dbef
     - comb_top
     - sign-off, not completed (electrical fails on one slew pin)
     - +15.0
     - 0
     - +13.7
     - 0
     - 0
     - 92,095
     - ``release_1_2``, section 4
   * - release 1.3: both levels from the repaired search rule, top before
       its slew ECO
     - 7d6ce92
     - comb_top
     - routed (OpenROAD's timer on the sign-off extraction: 58 pins above
       90% of the slew limit, 20 above it)
     - +6.3
     - 0
     - +10.8
     - 0
     - 0
     - n/a
     - ``release_1_3``, section 4
   * - release 1.3, partition
     - 8489963
     - comb_rp
     - sign-off (PASS, recording run)
     - +21.6
     - 0
     - +11.1
     - 0
     - 0
     - 6,437
     - ``release_1_3``, section 5
   * - release 1.3, top, with the slew ECO
     - 8489963
     - comb_top
     - sign-off (PASS, recording run)
     - +6.8
     - 0
     - +12.2
     - 0
     - 0
     - 91,958
     - ``release_1_3``, section 5
   * - release 1.4, partition, first form of the search rules
     - b4ada62
     - comb_rp
     - GDS; floorplan check failed (start utilization 0.724)
     - +19.1
     - 0
     - +13.0
     - 0
     - 0
     - 6,813
     - ``release_1_4``, section 3
   * - release 1.4, partition
     - d6bdcb4
     - comb_rp
     - sign-off (PASS, recording run)
     - +18.5
     - 0
     - +13.0
     - 0
     - 0
     - 6,611
     - ``release_1_4``, sections 3 and 6
   * - release 1.4, top, first layout
     - d6bdcb4
     - comb_top
     - GDS; Vt-mix check failed (SLVT 25.9% of the top's cells)
     - +6.4
     - 0
     - +13.5
     - 0
     - 0
     - n/a
     - ``release_1_4``, section 4
   * - release 1.4, top, repair on global routes without SLVT
     - 92b641a
     - comb_top
     - sign-off (FAIL, recording run of 9df64f0: power, ir and levels not
       run, the partition's report missing)
     - +10.5
     - 0
     - +13.7
     - 0
     - 0
     - 92,115
     - ``release_1_4``, sections 4 and 6
   * - release 1.4, top, power, ir and levels alone
     - 92b641a
     - comb_top
     - power, ir and levels (PASS, ``--only``, commit 9df64f0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4``, section 6
   * - release 1.4, partition, bench of 2d0e9ac
     - 92b641a
     - comb_rp
     - sign-off (PASS, second recording run, commit 2d0e9ac)
     - +18.5
     - 0
     - +13.0
     - 0
     - 0
     - 6,611
     - ``release_1_4``, sections 5 and 6
   * - release 1.5, partition
     - 07a3f3c
     - comb_rp
     - sign-off (FAIL, recording run of 30584e5: mutants 80%, bar 85%)
     - +24.8
     - 0
     - +11.8
     - 0
     - 0
     - 6,679
     - ``release_1_5``, sections 4 to 6
   * - release 1.5, top
     - 07a3f3c
     - comb_top
     - sign-off (FAIL, recording run of 42474f5: levels, on the partition's
       report)
     - +16.6
     - 0
     - +12.9
     - 0
     - 0
     - 92,059
     - ``release_1_5``, sections 4 and 6

The cell counts of the first synthesis at the slow corner are 30,719 for
comb_rp (about half the planned 63,000 at W = 16) and 49,604 for comb_top's
own logic with its sixteen SRAMs (against the planned 38,000).
