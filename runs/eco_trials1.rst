.. ============================================================================
.. eco_trials1.rst  ECO trials on full-5's routed database
.. ============================================================================

=====================================
ECO trials on full-5's routed database
=====================================

1. Runs
=======

After run full-5 (record "Fifth full pass") had kept its unrepaired
database, its routed base database, filled GDS and round 0 were copied
into two build folders of their own, and the ECO stage's round 1 and
later rounds were run there with changed stage scripts, by
``scripts/eco_rounds.sh`` with round 0 kept, on seven or eight threads
each. Round 0 of every trial is full-5's: slow setup -0.507 ns (TNS
-0.634 ns, 2 endpoints) with the fill drawn as a grounded net, hold
+0.052 ns slow and +0.002 ns fast, one slew miss.

2. Estimates from the global routes
===================================

Section 4 of full-5's record found that placement estimates made the
worst path look 1.6 ns better than its routes, while estimates from the
global routes that the database keeps came within 0.27 ns. Five trials
changed round 1 to estimate changed nets from global routes, with the
fill's 8% on the per-layer capacitance too. None reached a repair:

.. list-table:: Table 1. Trials with global-route estimates
   :header-rows: 1

   * - Order of steps
     - Outcome
   * - incremental global route opened first, buffer insertions under it
     - insert_buffer (SRAM input buffers) stopped the session with a
       floating-point exception
   * - buffer insertions, then ``estimate_parasitics -global_routing``
       in the same incremental session
     - EST-0005: the router held no routes after insert_buffer
   * - as above, with the incremental session closed and opened again
       before the estimate
     - RSZ-0074 in repair_design: the guides of a net of 8 pins reached
       one, since insert_buffer does not tell the router of its changes
   * - buffer insertions, then a global route of every net
     - GRT-0116: congestion, without the base flow's layer settings
   * - as above, with congestion allowed
     - EST-0005 again

A global route of every net before the repair would need the base flow's
layer settings and more than one trial, so this line was left.

3. Weak drivers sized up on the extracted loads
===============================================

The cause in full-5's round 1 lies in a handful of drivers: buf_1, buf_2
and inv_1 cells on long routes whose slews reach 0.57 to 1.18 ns once the
fill loads them, and which repair_timing sized on estimates that missed
their routes. The stage on top of full-5's (commits d325f74 and
05bf5ac, in main since) sizes them up before any other edit, judged on the extracted
parasitics with the fill: every buf_1, buf_2, inv_1 or inv_2 on a setup
path within the setup margin whose output slew is over 0.5 ns becomes
buf_4 or inv_4. The sized nets keep their routes, so their extracted
parasitics are read again after the swap. Timed so on full-5's round 0
database, the swap took the worst slack with the fill from -0.507 to
+0.093 ns.

Two trials ran that stage: trial A with the setup margin of 0.2 ns on
eight threads, and trial B with a margin of 0.3 ns on seven. Their round 1
before routing::

    trial A: 26 drivers over 0.5 ns on 14 paths within 0.2 ns sized up
    trial A: size_up        slow setup +0.093 (with the fill, extracted)
    trial A: repair_design  slow setup -0.110 (-0.189, 2)
    trial A: repair_setup   slow setup +0.219 on estimates
    trial A: repair_hold    slow hold +0.142, fast hold +0.050; 637 touched nets
    trial B: repair_setup   slow setup +0.303 on estimates; 672 touched nets

Trial A was stopped during its detailed routing, to free the cores for
other jobs, and has no result. Trial B's round 1 routed its 672 touched
nets in 2,052 s and took 3,486 s in all, beside trial A. Extracted with
the fill, drawn as 768,901 rectangles::

    trial B round 1: slow setup -0.139 (-0.139, 1)  hold +0.143  fast setup +2.416  fast hold +0.021  slew 1  cap 0
    eco round 1: converged

Setup TNS fell from -0.634 to -0.139 ns and no miss grew, so the round was
kept. Repair had again reached +0.303 ns on estimates and lost 0.44 ns to
routing. Round 2 began from that database::

    trial B round 2: 12 drivers over 0.5 ns on 4 paths within 0.3 ns sized up
    trial B round 2: size_up, then clock_split  slow setup +0.290 (extracted, with the fill)

Round 2 was still running when this record was written, so it has no
routed result.

4. Reading
==========

Sizing weak drivers on their extracted loads is the step that holds: in
both rounds it alone brought the slack with the fill to about +0.1 and
+0.3 ns, while the gains of repair_timing on estimates were lost in
routing (0.34 ns in full-5, 0.44 ns in trial B). Whether a round that sizes
and then routes ends at or above 0 with the fill, and so whether ``make
fill-bound`` passes, is not known yet: no round of this stage has been
routed and extracted without a remaining miss.

5. Not checked
==============

- Trial A (the committed setup margin of 0.2 ns) has no result.
- Round 2 of trial B has no routed result.
- No trial reached the GDS, the sign-off or the own checks.
