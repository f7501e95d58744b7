.. ============================================================================
.. full5.rst  Fifth full pass: release attempt with the fill in the ECO
.. ============================================================================

=====================================
Fifth full pass
=====================================

1. Run
======

Run full-5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean clone of e193850 with an empty build folder and the locked files
beside it, started at 12:29 UTC. It was meant as release 1.2. Its ECO
stage draws the GDS fill as a grounded net in every round's extraction
and raises the placement estimate's wire capacitance by 8% (the stage of
ad9dfc0). The run was stopped by hand at 16:07 UTC, once the ECO stage had
discarded its only repair round and kept the unrepaired database (section
3): the GDS and the sign-off of that database would have missed setup, so
they were not run. There is no sign-off verdict, no release run and no
layout picture of full-5.

2. Stages before the ECO
========================

Every stage before the ECO gave the figures of full-4, whose inputs it
shares (the only change to the stage inputs, a new variable in the flow
configuration, is read by the ECO stage alone). Slow corner, func mode,
flow timing::

    4_3_repaired        setup WNS  0.238 ns, TNS 0.0 ns, hold WNS 0.050 ns
    5_1_global_route    setup WNS  0.077 ns, TNS 0.0 ns, hold WNS 0.050 ns
    6_final_slow        setup WNS -0.087 ns, TNS -0.1 ns, hold WNS 0.062 ns
    6_final_fast        setup WNS  2.419 ns, TNS 0.0 ns, hold WNS 0.002 ns

Stage times: global placement 349 s, clock tree 488 s, global route 616 s,
detailed route with its antenna rounds 7,733 s, final report 143 s.

3. ECO stage
============

Round 0 drew 797,529 fill rectangles and measured the routed database
with them: slow setup -0.507 ns (TNS -0.634 ns, 2 endpoints), hold +0.052
ns slow and +0.002 ns fast, one slew miss, as in run eco-fill-1. Round 1
then ran::

    eco: 4 wire RC lines scaled by 1.08
    eco: 37 macro inputs over 0.446 ns buffered by sg13g2_buf_2
    eco repair_design         slow setup -0.507 (-0.817, 4)   132 buffers in 216 nets, 4 resized
    eco repair_setup          slow setup  0.206 (0.000, 0)    12 cells resized, pins swapped on 4
    eco repair_hold           slow hold 0.142, fast hold 0.050, 120 hold buffers
    eco: wires of 617 touched nets removed
    eco detailed_route        931 s
    eco: antenna pass 1, 26 nets in violation; pass 2, 1; pass 3, 0   (1,035 s)
    eco: 772119 fill rectangles drawn as FILL_GND
    eco extracted             slow setup -0.136 (-0.136, 1)  hold 0.143  fast hold 0.019  slew 0  cap 1
    eco round 1: not converged, cap miss grew from 0 to 1

The round took 2,116 s. The stage's rule keeps a round only if no miss
grows, and the capacitance miss (the Q pin of
``u_linebuf.g_channel[2].g_line[1].g_parity[0].word_q[6]``, 0.32 pF
against 0.30 pF) grew from 0 to 1, so round 0, the unrepaired database,
was kept.

4. Cause
========

The worst path of round 1 is the one of full-4 and of run fill-bound-1,
from ``u_linebuf.g_channel[0].g_window[0].offset_hot_q[4]`` to
``u_linebuf.slot_x1[1]``, still through an inv_1 on 177 fF and a buf_1 on
230 fF (slews 1.12 and 1.18 ns). The repair had reached +0.206 ns on
estimates by resizing 12 cells. Timing round 1's database on placement
estimates (the 8% included) gives this endpoint +1.466 ns against
-0.136 ns extracted with the fill: a net that a repair touches drops from
its extracted parasitics to a placement estimate that misses its route,
so a resize on these paths looked like a large gain that routing did not
give. Estimates from the global routes that the database keeps
(``global_route -start_incremental`` took 3 s, ``estimate_parasitics
-global_routing`` 6 s) gave +0.131 ns at the same endpoint, with the
same path and loads within 11% of the extracted ones (155 against 177 fF,
206 against 230 fF); the 8% was then not yet applied to the per-layer
capacitance that these estimates use.

The trials that followed are in the record "ECO trials on full-5's routed
database".

5. Not checked
==============

- GDS, sign-off, own checks, release run and views of full-5: not run.
