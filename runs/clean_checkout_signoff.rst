.. ----------------------------------------------------------------------------
.. clean_checkout_signoff.rst : both levels from a fresh clone
.. ----------------------------------------------------------------------------

==================================
Sign-off from a Clean Checkout
==================================

1 Runs
======

Two fresh clones were built from an empty ``build/`` with an empty home
folder, as a new user would build them. Each clone lay outside the folder
that holds the locked limits, so the lock check read N/A in every run (as in
CI), and the locked files were compared with their source before the runs.

The first clone, of commit da36883, ran the steps in the next table.

==========================================  ===============  ==========================================
Step                                        Wall time        Result
==========================================  ===============  ==========================================
``make ci``                                 43 min 30 s      14 of 14 steps pass
``make -k signoff`` with release and        3 min 15 s       both levels refused by the command (see
record                                                       below), the six own checks pass
``make handoff``                            39 s             24 views and their SHA-256 sums
comb_rp whole run with ``--record``         24 min 33 s      SIGNOFF PASS (26 pass, 8 N/A)
comb_top whole run with ``--record``        cut off          no verdict (see below)
==========================================  ===============  ==========================================

The first sign-off step asked for the release and the record in one run,
which the command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now says so. The partition's recording run wrote the same
figures as the earlier record, so ``runs/signoff.csv`` was unchanged. Its
final DEF, netlist and SPEF, and the top's, were byte for byte equal to
those of the signed-off layouts of commits b242f22 (comb_rp) and 7e0182b
(comb_top), and the GDS files differed only in their time stamps. The top's
recording run was cut off when the machine was shut down. In its first 29
minutes size, structure, design, equiv, bench, rtl, placement, coverage,
lvs, crossings and gatesim had passed, and its last lines and the clone's
build folder were lost with the machine.

The second clone, of commit 66269e3, ran the release runs. The commits
after da36883 add bench checks and documents only, so the layout's inputs
are the same. Its steps are given in the next table. The partition's
release run shared the machine with the top's layout build, which made it
slower than the first clone's recording run.

==========================================  ===============  ==========================================
Step                                        Wall time        Result
==========================================  ===============  ==========================================
comb_rp to GDS and views                    4 min 39 s       done
comb_rp whole run with ``--release``        46 min 58 s      SIGNOFF PASS (27 pass, 7 N/A), every
                                                             figure equal to the record
comb_top to GDS and views                   30 min 8 s       done
own checks (``make signoff-checks``)        7 min 19 s       all six pass
``make handoff``                            17 s             24 views and their SHA-256 sums
comb_top whole run with ``--release``       4 h 18 min       SIGNOFF PASS (29 pass, 5 N/A), every
                                                             figure equal to the record
==========================================  ===============  ==========================================

A release run compares its main figures with those of ``runs/signoff.csv``
in the check named record, which passes when each lies within 2% of the
recorded one. The partition's figures were equal to the recorded ones, and
its last lines were::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comb_rp: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's last lines were::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's run took almost twice as long as its recording run at commit
7e0182b. The timing audits of func and shift at SS ran one after the other
late in the run, for 55 and 52 minutes, and the routing check ended 33
minutes after them. The drop check read VDD 1.51 % and VSS 1.58 % as
before.

A third fresh clone, of commit f08daf0 (66269e3 with documents), passed
``make ci`` with 14 of 14 steps in 76 minutes, at a lower priority beside
the top's release run.

2 Layouts
=========

The SHA-256 sums of the final files that the second clone built are listed
below, so that a later build can be compared with them.

=========  ========  ================================================================
Level      File      SHA-256
=========  ========  ================================================================
comb_rp    DEF       bb6df5be762238717fb60bf1afc672bc4bde07077bf9cc7f2ca45946bddc55fc
comb_rp    netlist   1a0bab99b3cf4ded2df719981d42bd5eb4a1c1abb91ff8de45217f77ffe8eef0
comb_rp    SPEF      e2188904b330106e6b53ce16f584d441d368632845d898f0442b375eb03d7573
comb_top   DEF       3be433ce645d8fa8e91c73b21f1a2dda6a02183b3a3bbfae998c3c03ff6b1939
comb_top   netlist   62f17574f393418874b4e81e50b55eca7c6556cac118f3b154773ec3120a0de6
comb_top   SPEF      9b5c6a66498627660ace5ec2b62f8758befd2e4c9d41f21e66087fc6e78afceb
=========  ========  ================================================================

The figures of the release runs are compared with the record in the next
table.

==============================  ===================  ===================
Figure                          comb_rp              comb_top
==============================  ===================  ===================
setup slack, SS                 +24.1 ps             +24.4 ps
hold slack                      +12.7 ps             +13.5 ps
power                           14.17 mW             197.66 mW
cells at synthesis              30,862               57,349
wire length                     170,264 um           1,629,600 um
==============================  ===================  ===================

3 Own checks
============

The six own checks ran on the second clone's build and passed, with the
figures of the README's targets table. The four-state reset run found none
of the 41 control outputs unknown in the RTL and the netlist. The Vt mix is
13.7% SLVT overall (22.5% in comb_top, 8.8% in comb_rp). The slowest Gray
bus bit takes 220.3 ps at SS and the widest spread is 42.8 ps. Flat core_clk
insertion is 469.4 ps with 105.5 ps skew at SS. Flat timing gives func setup
+18.2 ps at SS and shift hold +0.2 ps at FF, and the scan shift simulation
passes through the 8 chains of the partition and the 37 of the top. The
Gray-bus table in the documents was generated again from this build.

4 Not run
=========

The second clone made no recording run. One was started after the
partition's release run and stopped after a minute, so that the top's
release run could finish within the session. The record that its release runs
met was written by the partition's recording run in the first clone and by
the top's whole run at commit 7e0182b, whose layouts the first clone
rebuilt byte for byte. ``make ci`` was not run in the second clone, and the
third clone's CI run covers its commits with documents added. The lock
check read N/A in every run, as stated in section 1.
