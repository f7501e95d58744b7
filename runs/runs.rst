.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

=====================================
sandspit_yc runs
=====================================

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of setup
uncertainty, in ns. Before the clock tree the clocks are ideal, so hold at
the SRAM inputs is not yet meaningful. Area is the synthesized standard-cell
area plus the SRAMs, and utilization is that over the core area at the
floorplan, then the placed cell area over the core area.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm^2)
     - Record
   * - synth-taps
     - 55c5b21
     - synthesis, BPF_TAPS 11 to 19
     -
     -
     -
     -
     -
     - 2.07 to 2.20
     - First synthesis against BPF_TAPS
   * - place-1
     - 86f9a7c
     - detailed placement
     - -0.433
     - -3.04
     - -0.360
     - not run
     - not run
     - 2.10 (52.0% / 57%)
     - Placement runs
   * - place-2
     - 86f9a7c with a first per-channel offset register
     - detailed placement
     - -0.456
     - -1.04
     - -0.316
     - not run
     - not run
     - 2.10 (52.0% / 58%)
     - Placement runs
   * - place-3
     - 7924829
     - detailed placement
     - +0.191
     - 0.00
     - -0.331
     - not run
     - not run
     - 2.06 (52.0% / 59%)
     - Placement runs
   * - cts-1
     - 7924829 placed, clock-tree and routing hooks committed with the record
     - clock tree, global route
     - +0.007
     - 0.00
     - -0.044
     - 0
     - not run
     - 2.06
     - First clock tree and global route
   * - full-1
     - 8446b4d flow, daf5f8d sign-off
     - GDS and sign-off, all modes
     - -1.159
     - -24.55
     - -0.015
     - 0
     - 0 (router, deck)
     - 2.50 (51.9% / 63.0%)
     - First full pass
   * - views-1
     - full-1's layout rebuilt at 55e3ded, views and fill committed with
       the record
     - fill, hand-off views, read-back, density
     - as full-1
     -
     -
     -
     - 0 (862 rules); density misses 11 rules
     - 2.50
     - First hand-off views
   * - cts-2
     - 6f1779f RTL, clock-tree hook of da45302 to 6ee1e71
     - clock tree (trial)
     - -1.380
     - -84.3
     - -2.828
     - 59 (trial full-2a, global route)
     - not run
     - 2.12
     - Second full pass, section 2
   * - full-2
     - ff7302b flow (RTL of 6f1779f), sign-off at ff7302b's
       configuration, ECO round at 8002f38
     - GDS and sign-off before the ECO; one ECO round
     - -1.999
     - -56.41
     - -0.220
     - 0
     - 0 (router, deck)
     - 2.12 (53.4% / 64%)
     - Second full pass
   * - fill-2
     - full-2's routed database, fill committed with the record
     - fill, DRC with density
     - as full-2
     -
     -
     -
     - 0 (862 rules); density misses TM2.c alone
     - as full-2
     - Fill to the kit's density rules
   * - full-3
     - 450893d stages (RTL of 6f1779f), pending list of 65824a2
     - make signoff from a clean checkout; ECO round 1 not kept
     - -0.484
     - -1.24
     - +0.022
     - 0
     - 0 (router, deck)
     - 2.12 (53.4% / 64%)
     - Third full pass
   * - full-4
     - 417ecf0 stages (RTL of 6f1779f)
     - make signoff from a clean checkout; ECO round 1 met and kept;
       SIGNOFF PASS, release run passed
     - +0.199
     - 0
     - +0.042
     - 0
     - 0 (router, deck)
     - 2.12 (53.4% / 64.4%)
     - Fourth full pass
   * - fill-bound-1
     - full-4's ECO database and filled GDS; fill scripts and make targets
       committed with the record
     - sign-off timing with the metal fill as fill objects (not
       extracted) and as one grounded net
     - -0.359 (grounded fill)
     - -0.666
     - +0.031
     -
     -
     - as full-4
     - Metal fill in the extraction
   * - eco-fill-1
     - ea5d5e4 ECO stage on full-4's routed database; cut off in round 2
     - ECO rounds with the grounded fill in the extraction
     - -0.092 (round 1, grounded fill)
     - -0.111
     - +0.048
     -
     -
     - as full-4
     - ECO rounds with the metal fill
   * - full-5
     - e193850, make signoff from a clean checkout; stopped after the ECO
       stage
     - ECO round 1 discarded (a capacitance miss grew); round 0 kept
     - -0.136 (round 1, grounded fill)
     - -0.136
     - +0.019
     - 0
     - not run
     - 2.12 (53.4% / as full-4)
     - Fifth full pass
   * - eco-trials-1
     - full-5's routed database; round 1 with global-route estimates
       (five orders, none repaired) and with weak drivers sized up on the
       extracted loads (trials A and B)
     - ECO rounds
     - -0.139 (trial B, round 1, grounded fill)
     - -0.139
     - +0.021
     -
     -
     - as full-5
     - ECO trials on full-5's routed database
   * - eco-trials-2
     - full-5's routed database; trial B's round 2 (05bf5ac, 0.3 ns
       margin) and trial C (2fe14e5, 05073eb: repeated size-up, a round
       that steps)
     - ECO rounds
     - +0.302 (trial B, round 2), +0.264 (trial C, round 2), grounded fill
     - 0
     - +0.050
     -
     -
     - as full-5
     - Second ECO trials on full-5's routed database
   * - full-6
     - 05073eb (stages of abfce50 before the ECO), make signoff from a
       clean checkout on fourteen threads; release 1.2
     - ECO round 1 stepped, round 2 met with the grounded fill; SIGNOFF
       PASS in make signoff and in the release run; own verdict failed on
       fill-bound's script, which passes after its fix (ddc385a)
     - +0.389 (+0.165 with the grounded fill)
     - 0
     - +0.043
     - 0
     - 0
     - 2.12 (53.4% / 64.5%)
     - Sixth full pass
   * - full-6-confirm
     - b401f8d, make signoff on full-6's build with every stage up to
       date, and signoff run --release beside it
     - sign-off run and own checks only: SIGNOFF PASS (28 checks; 30 with
       the lock and record in the release run), own-verdict PASS
     - +0.389 (+0.165 with the grounded fill)
     - 0
     - +0.043
     - 0
     - 0
     - 2.12 (53.4% / 64.5%)
     - Sixth full pass, section 7
   * - full-6-density
     - b401f8d, make density on full-6's filled GDS
     - density configuration's DRC with the extra decks: TM2.c alone
       (pending, TopMetal2 left to the chip); Metal1 to Metal5 36.96% to
       46.63%
     -
     -
     -
     -
     - TM2.c only
     -
     - Sixth full pass, section 8
   * - area-1
     - RTL of c1842b2 with filter banks masked by fill bits
     - detailed placement
     - -0.276
     - -0.72
     - -0.327
     - not run
     - not run
     - 2.09 (52.56%)
     - Area recovery
   * - area-2
     - area-1, window selects one copy per channel
     - detailed placement
     - +0.371
     - 0
     - -0.320
     - not run
     - not run
     - 2.07 (52.04%)
     - Area recovery
   * - area-3
     - area-2, only the sample offset per channel
     - synthesis
     -
     -
     -
     - not run
     - not run
     - 2.07 (52.06%)
     - Area recovery
   * - area-4
     - area-2, every window select from the fetch stage
     - detailed placement
     - +0.488
     - 0
     - -0.298
     - not run
     - not run
     - 2.07 (51.98%)
     - Area recovery
   * - area-5
     - area-4, rst_n joins the work terms last
     - detailed placement
     - +0.221
     - 0
     - -0.320
     - not run
     - not run
     - 2.07 (52.02%)
     - Area recovery
   * - area-6
     - area-4, fill counts
     - synthesis
     -
     -
     -
     - not run
     - not run
     - 2.06 (51.96%)
     - Area recovery
   * - area-7
     - area-2, flag banks reset, frame-back slot and base without reset
     - synthesis
     -
     -
     -
     - not run
     - not run
     - 2.07 (52.06%)
     - Area recovery
   * - area-8
     - area-2, fill counts, frame-back slot and base without reset
     - detailed placement
     - -0.150
     - -0.38
     - -0.328
     - not run
     - not run
     - 2.06 (51.96%)
     - Area recovery
   * - area-9
     - 51a33dc (area-8, late inputs of run_q and writes_open last)
     - detailed placement
     - +0.564
     - 0
     - -0.350
     - not run
     - not run
     - 2.06 (51.94%)
     - Area recovery
   * - area-9-route
     - 51a33dc, trial area-9's placed database through clock tree,
       routing, final and ECO in the same build folder
     - ECO round 2 met with the grounded fill; sign-off timing without
       fill: fast hold -0.009 (1 endpoint); check-clocks failed on the
       match of the trees (0.324 ns apart)
     - +0.565
     - 0
     - -0.009
     - 0
     - 0
     - 2.06 (51.94%)
     - Area recovery, section 6
   * - full-7
     - 2fbfb5e (RTL of 51a33dc), make signoff from a clean checkout with
       an empty build folder on fourteen threads; meant as release 1.3
     - ECO round 1 stepped, round 2 met with the grounded fill; SIGNOFF
       PASS (29 checks); own verdict failed on check-floorplan (an A_DOUT
       load at 101.4 um), check-clocks (fast means 0.105 ns apart) and
       views-compare (364 pins moved); not released
     - +0.564 (+0.361 with the grounded fill)
     - 0
     - +0.012
     - 0
     - 0
     - 2.06 (51.94% / 63.3%)
     - Seventh full pass
   * - pins-1
     - 4508cd5 (pins placed from release 1.1's LEF), synthesis and
       placement from an empty build folder, eight threads
     - detailed placement; 0 of 425 pins differ from the reference
     - +0.330
     - 0
     - -0.331
     - not run
     - not run
     - 2.06 (51.94%)
     - Seventh full pass, section 7
   * - eco-fix-1
     - 3867c9b's ECO files on full-7's routed database, make eco
       ECO_VARIANT=eco3, fourteen threads
     - round 1 stepped; round 2 +0.402 with the fill, trees 0.060 and
       0.050 ns apart (check-clocks' measure), but 2 capacitance misses on
       the A_DOUT flops given back their cells, so round 0 was kept
     - +0.402 (round 2, grounded fill)
     - 0
     - +0.050 (round 2, grounded fill)
     - 0
     - 0
     - as full-7
     - Seventh full pass, section 7
   * - full-8
     - 8abcf9a (RTL of 51a33dc), make signoff from a clean checkout with
       an empty build folder on fourteen threads; release 1.3
     - ECO round 1 stepped (one capacitance miss), round 2 met with the
       grounded fill; SIGNOFF PASS (29 checks), own verdict PASS, signoff
       run --release PASS (30 checks)
     - +0.492 (+0.249 with the grounded fill)
     - 0
     - +0.031
     - 0
     - 0
     - 2.06 (51.94% / 63.29%)
     - Eighth full pass
   * - clock-t1
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_4 buf_8, root buf_8, sink-cluster buf_4, no dummy loads; estimate 12.244 (a) mW; insertion 3.017 / 2.095 / 3.390 ns; insertion over 2.7 ns
     - +0.369
     - 0
     - +0.048
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t2
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_2 buf_4; estimate not measured mW; insertion 4.335 / 3.252 / 5.018 ns; insertion over 2.7 ns
     - +0.172
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t3
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_2 buf_4 buf_8; estimate 12.610 (a) mW; insertion 2.694 / 1.799 / 3.035 ns; latest register over 2.7 ns; setup below +0.405
     - +0.365
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t4
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_8 buf_16, sink-cluster buf_8; estimate 17.650 (a) mW; insertion 2.521 / 1.640 / 2.837 ns; misses the power target
     - +0.347
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t5
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_4 buf_8 buf_16; estimate 18.616 (a) mW; insertion 2.332 / 1.543 / 2.551 ns; the tree builder keeps buf_16; misses the power target
     - +0.371
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t6
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: full-8's settings, no dummy loads; estimate 18.616 (a) mW; insertion 2.332 / 1.543 / 2.551 ns; 2.7% below full-8's tree; setup below +0.405
     - +0.371
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t7
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: buffer list buf_16, sink-cluster buf_4; estimate 17.280 (a) mW; insertion 2.844 / 1.910 / 3.168 ns; insertion over 2.7 ns
     - +0.324
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t8
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: t3 with a cluster diameter of 100 um; estimate 12.434 (a) mW; insertion 2.700 / 1.799 / 3.035 ns; latest register over 2.7 ns
     - +0.392
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t9
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: t3 with the tree builder's own cluster sizes; estimate 12.746 (a) mW; insertion 2.700 / 1.799 / 3.035 ns; latest register over 2.7 ns
     - +0.392
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t10
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: post-tree sizing of every buffer to a slew of 0.20 ns; estimate 7.633 (a) mW; insertion 4.495 / 3.233 / 5.034 ns; insertion over 2.7 ns
     - -0.174
     - not read
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t11
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: post-tree sizing, slew 0.25 ns, step 0.005 ns a stage; estimate 13.086 (a) mW; insertion 3.222 / - / 4.206 ns; insertion over 2.7 ns
     - -0.036
     - not read
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t12
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t11, step 0.015 ns; estimate 10.949 (a) mW; insertion 3.973 mean ns; insertion over 2.7 ns
     - +0.128
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t13
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t11, slew 0.15 ns, delay judged one stage down; estimate 14.068 (a) mW; insertion 2.743 / 1.890 / 3.393 ns; insertion over 2.7 ns
     - +0.254
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t14
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t13, slew 0.20 ns, step 0.010 ns; estimate 12.831 (a) mW; insertion 2.948 mean ns; insertion over 2.7 ns
     - +0.181
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t15
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t13, line buffer tree sizes only its leaves, step 0.010 ns; estimate 13.664 (a) mW; insertion 2.525 / 1.746 / 3.034 ns; latest register over 2.7 ns
     - +0.213
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t16
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t15, slew 0.20 ns, step 0.020 ns; estimate 12.078 (a) mW; insertion 2.626 / - / 3.030 ns; latest register over 2.7 ns
     - +0.172
     - 0
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t17
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: per-tree steps up to 0.020 ns, stale timer figures; estimate 15.445 (a) mW; insertion 2.341 / 1.561 / 2.662 ns; misses the power target
     - +0.341
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t18
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t17, slew 0.20 ns, steps up to 0.040 ns; estimate 11.402 (a) mW; insertion 3.146 / - / 3.729 ns; insertion over 2.7 ns
     - -0.280
     - not read
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t19, clock-t20
     - 9433c19 with the previous session's flow/cts_skew.tcl, not kept
     - clock tree on full-8's placement: as t17 and t18 with a fresh estimate at each size; estimate not reached mW; cut off when the machine was shut down
     - not reached
     - not reached
     - not read
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t0
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: full-8's settings, four threads; estimate 18.807 mW; insertion 2.356 / 1.543 / 2.567 ns; equal to full-8's tree stage; calibration
     - +0.405
     - 0
     - +0.048
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t21
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: height 1 sized (slew 0.15 ns, step 0.02 ns), no dummy loads; estimate 14.703 mW; insertion 2.356 / 1.547 / 3.028 ns; a buf_2 on a 700 um register net (0.76 ns)
     - +0.355
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t21d to clock-t21h
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t21 with figures printed for some buffers; estimate not measured mW; debugging runs: the timer's figures stayed unchanged after the swap on a few nets
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t22
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: buffer list buf_4 buf_8 buf_16, root buf_16, sink buffer cap derate 0.5, no dummy loads; estimate 17.280 mW; insertion 2.844 / 1.910 / 3.168 ns; insertion over 2.7 ns
     - +0.324
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t23
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t21, unchanged timer figures count as a miss; estimate 14.721 mW; insertion 2.356 / 1.547 / 2.750 ns; latest register over 2.7 ns; setup below +0.405
     - +0.355
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t24
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t23 with a step of 0.05 ns outside the line buffer's tree; estimate 14.020 mW; insertion 2.334 / 1.547 / 2.750 ns; latest register over 2.7 ns
     - +0.385
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t25
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t24 with height 2; estimate 13.297 mW; insertion 2.330 / 1.547 / 2.750 ns; latest register over 2.7 ns
     - +0.385
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t26
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t24 with delay chains below their leaf gates; estimate 13.815 mW; insertion 2.336 / 1.547 / 2.754 ns; latest register over 2.7 ns
     - +0.399
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t27
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: no dummy loads, delay chains below their leaf gates, no sizing; estimate 18.421 mW; insertion 2.361 / 1.543 / 2.755 ns; a moved chain left far from its gate
     - +0.367
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t28
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t26 with the size check and a repair aim of 0.45 ns; estimate none mW; two runs wrote one folder; discarded
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t29
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t25 with chains, size check of four rounds, repair aim 0.45 ns; estimate 13.654 mW; insertion 2.324 / 1.547 / 2.754 ns; a moved chain left far from its gate
     - +0.448
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t30
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t26 with chains beside their gates, size check, repair aim 0.45 ns; estimate 13.957 mW; insertion 2.330 / 1.547 / 2.750 ns; the 700 um register net again
     - +0.399
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t31
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t30 without the chain move; estimate 14.173 mW; insertion 2.331 / 1.547 / 2.750 ns; the 700 um register net again
     - +0.399
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t32
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t30 sizing only buffers whose loads span at most 120 um; estimate 15.168 mW; insertion 2.328 / 1.543 / 2.539 ns; misses the power target
     - +0.449
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t33
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t32 with height 2; estimate 14.951 mW; insertion 2.349 / 1.543 / 2.578 ns; misses the power target
     - +0.436
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t34
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t30 with a span of at most 300 um; estimate 14.141 mW; insertion 2.329 / 1.547 / 2.530 ns; setup below +0.405
     - +0.399
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t35
     - 9433c19 with this session's flow/cts_skew.tcl before ee4be7a
     - clock tree on full-8's placement: t34 with height 2; estimate 13.881 mW; insertion 2.320 / 1.547 / 2.510 ns; meets the target and the timing after the tree
     - +0.448
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Table 5
   * - clock-t36
     - ee4be7a
     - clock tree on full-8's placement with the committed settings; estimate 13.885 mW (routed equivalent 13.810 mW, 27.5% below full-8); insertion 2.320 / 1.547 / 2.510 ns; meets the target and the timing after the tree
     - +0.448
     - 0
     - +0.050
     - not run
     - not run
     - as full-8
     - Clock power of release 1.3 and the tree trials, Tables 5 and 6
   * - full-9
     - ee4be7a, make signoff from a clean checkout with an empty build
       folder on fourteen threads
     - ECO round 1 stepped (slew 7, cap 2), round 2 met with the grounded
       fill; SIGNOFF PASS (29 checks), own verdict PASS; clock_power_mw
       13.752, power_mw 41.398; --release and density not yet run
     - +0.479 (+0.249 with the grounded fill, ECO's own figure)
     - 0
     - +0.013
     - 0
     - 0
     - 2.06 (51.94% / 61.24%)
     - Ninth full pass
   * - full-10a
     - 5a43a31 (first form of the line-buffer and AXI4-Lite mends), make
       signoff from a clean checkout on fourteen threads
     - stopped in detailed routing: placed -0.207, after the tree -0.414,
       global route -0.507, through buf_1 chains of 23 and 11 stages that
       the repair after the tree built
     - -0.507
     - -3.1
     - +0.050
     - 0
     - not run
     - 2.07 (52.21% / not routed)
     - Tenth full pass, section 2
   * - full-10b
     - ad3f471 (repair after the tree without buffers, DR-31 write mend)
     - stopped in detailed routing: placed -0.121, after the tree +0.245,
       global route +0.036; synthesized area over the 52% of check-floorplan
     - +0.036
     - 0
     - +0.050
     - 0
     - not run
     - 2.07 (52.22% / not routed)
     - Tenth full pass, section 2
   * - full-10
     - 1b4972e, make signoff from a clean checkout with an empty build
       folder on fourteen threads; ECO stage rerun on the same build at
       6f8fb95 and d156f68
     - routed with 0 violations and 1 antenna net left; ECO at d156f68:
       round 1 stepped, round 2 met (+0.313 with the grounded fill, fast
       hold +0.050) and kept; its sign-off failed clocks (one register
       clock pin at 172.67 ps typical, at most 150) and own-verdict failed
       (fill-bound on the same pin, scan-shift-fault on 12 extra checks)
     - +0.419 sign-off (+0.306 with the grounded fill)
     - 0
     - +0.045 fast
     - 0
     - 0
     - 2.06 (51.99% / 61.19%)
     - Tenth full pass, sections 3 to 5
   * - full-10 (ECO at 6ef3a06)
     - ECO stage of 6ef3a06 on a copy of full-10's routed base stages;
       make signoff at 4a8672a
     - ECO round 1 stepped, round 2 met (+0.321 with the grounded fill,
       fast hold +0.049) and kept; SIGNOFF PASS (29 checks), own verdict
       PASS; release 1.4
     - +0.423 (+0.312 with the grounded fill)
     - 0
     - +0.042 fast
     - 0
     - 0
     - 2.06 (51.99% / 61.19%)
     - Tenth full pass, sections 6 to 8
   * - full-11 base
     - e12b02c, make eco from an empty build folder on fourteen threads
     - diodes at the SRAM pins and SRAM output loads before global routing
       (2,272 and 725); routed with 0 violations, antenna rounds 146, 20
       and 1 nets, then 0; strict antenna deck on the base GDS: SRAM 5
       A_ADDR[5] at 236.2 (FAIL), four gates standing at 200.2
     - +0.063 routed, extracted
     - 0
     - +0.019 fast
     - 0
     - 0
     - 2.06 (51.99% / not measured)
     - Eleventh full pass, sections 2 and 3
   * - full-11 (ECO at 5378421)
     - ECO stage of 5378421 on full-11's routed base stages (two ECO
       starts at e12b02c and 99f9964 stopped in round 1); make signoff at
       5378421
     - ECO round 1 stepped (antenna passes 13, 4 and 0 nets with the SRAM
       inputs' own wire), round 2 met (+0.327 with the grounded fill, fast
       hold +0.048) and kept; SIGNOFF PASS (29 checks), own verdict PASS,
       antenna-strict PASS (four gates standing at 200.2); release 1.5
     - +0.461 (+0.239 with the grounded fill)
     - 0
     - +0.047 fast
     - 0
     - 0
     - 2.06 (51.99% / 61.63%)
     - Eleventh full pass, sections 4 and 5
