.. ============================================================================
.. eco_trials2.rst  Second ECO trials on full-5's routed database
.. ============================================================================

=====================================
Second ECO trials on full-5's routed database
=====================================

1. Runs
=======

The build folders of the first trials (record "ECO trials on full-5's
routed database") were kept, with full-5's routed base database, its
filled GDS and round 0. Rounds were run one at a time there, each with
the stage scripts of a commit and the round numbers that
``scripts/eco_rounds.sh`` gives, so that every round reads the previous
round's extraction with the grounded fill. Round 0 of every trial is
full-5's: slow setup -0.507 ns (TNS -0.634 ns, 2 endpoints) with the fill
drawn as a grounded net, hold +0.052 ns slow and +0.002 ns fast, one slew
miss (``u_linebuf.g_sram[4].u_sram.u_mem/A_DIN[41]``, 0.600 ns against
the SRAM's 0.595 ns).

All figures below are the ECO's own, from the extraction with the fill
drawn as one grounded net, func mode.

2. Trial B, round 2
===================

Trial B (commit 05bf5ac, setup margin 0.3 ns given on the command line)
had kept its round 1 at -0.139 ns. Its round 2 was run again from that
database on seven threads (the first run of it had been stopped by the
end of a session)::

    eco input              slow setup -0.139 (-0.139, 1)  hold +0.143  fast hold +0.021  slew 1
    eco size_up            12 drivers over 0.5 ns on 4 paths within 0.3 ns sized up
    eco size_up            slow setup +0.290
    eco macro_inputs       7 macro inputs buffered
    eco repair_setup       slow setup +0.329 on estimates
    eco detailed_placement 62 touched nets
    eco extracted          slow setup +0.302 (0.000, 0)  hold +0.143  fast setup +2.415  fast hold +0.050  slew 0  cap 0  route 0
    eco round 2: met

The round took 1,921 s, of which 1,145 s were detailed routing and 483 s
antenna repair. So the size-up of commit 05bf5ac with a 0.3 ns margin
meets every figure of the ECO with the fill in two rounds.

3. Trial C: the size-up repeated on the extraction
==================================================

The worst path after trial B's round 1 (``u_linebuf.g_channel[0].
g_window[0].offset_hot_q[4]`` to ``u_linebuf.slot_x1[1]``, -0.139 ns)
still had an inv_1 on 175 fF (1.105 ns slew), a buf_2 on 236 fF and two
buf_1 on 229 and 111 fF. At round 0 it was not the worst path to its
endpoint: the first four paths to ``slot_x1[1]`` had +0.040 to +0.093 ns
and started at ``g_channel[1]``'s ``offset_hot_q[0]``, whose flop drove
177 fF at 1.115 ns. The size-up of 05bf5ac looks at one path per endpoint
and buffers and inverters only, once, so it sized that path and left the
next one.

Commit 2fe14e5 changes the size-up: passes repeat on the extraction until
no driver qualifies; every cell family takes its next drive strength
(buf_1, buf_2, inv_1 and inv_2 still go to size 4, and launching flops
such as sdfrbpq_1 go to sdfrbpq_2); a pass that lowers the worst slack is
undone; and the size-up looks at paths within 0.4 ns (``ECO_SIZE_MARGIN``)
while repair_timing keeps its 0.2 ns. Trial C ran it as round 1 on seven
threads::

    eco input              slow setup -0.507 (-0.634, 2)  hold +0.052  fast hold +0.002  slew 1
    size-up pass 1         87 drivers over 0.5 ns on 49 paths within 0.4 ns, worst slack -0.507 to +0.284 ns
    size-up pass 2         11 drivers on 16 paths, +0.284 to +0.284 ns
    size-up pass 3         no driver over 0.5 ns on 14 paths
    eco macro_inputs       37 macro inputs buffered
    eco repair_design      slow setup -0.110 (-0.189, 2) on estimates
    eco repair_setup       slow setup +0.284
    eco repair_hold        slow hold +0.142, fast hold +0.050
    eco detailed_placement 812 touched nets
    eco extracted          slow setup +0.265 (0.000, 0)  hold +0.143  fast setup +2.386  fast hold +0.049  slew 3  cap 0  route 0
    eco round 1: not converged, slew miss grew from 1 to 3

The round took 3,627 s. Setup with the fill was met after routing, for
the first time in a round 1, and lost only 0.019 ns to routing. But three
SRAM inputs went over the SRAM's slew limit of 0.595 ns::

    u_linebuf.g_sram[6].u_sram.u_mem/A_DIN[47]   0.851 ns   net wire 0.187 pF at round 0, 0.349 pF after round 1
    u_linebuf.g_sram[6].u_sram.u_mem/A_DIN[49]   0.757 ns   0.188 pF, then 0.315 pF
    u_linebuf.g_sram[6].u_sram.u_mem/A_ADDR[0]   0.648 ns   0.229 pF, then 0.345 pF

Their drivers (buf_4, buf_4, buf_8) kept their cells and places, and no
pin of these nets changed, so the ECO did not remove their wires; the
detailed router rerouted them with a detour while it cleared violations
around the SRAM's pins, where the round had placed 37 new input buffers.
At round 0 they were at 0.443, 0.444 and 0.328 ns, under the macro-input
threshold of 0.446 ns.

Under the rule of 05bf5ac a round that lets any miss grow is dropped, so
the stage would have kept round 0 at -0.507 ns. Commit 05073eb adds a
step: a round whose setup and hold misses shrink, with neither growing,
while a pin count grows is the next round's input but is not kept; a
later round is kept only when it converges against the last kept round.

Trial C's round 2 (commit 05073eb, four threads) started from that
round 1::

    eco input              slow setup +0.265  slew 3
    size-up pass 1         2 drivers on 13 paths, +0.265 to +0.265 ns
    eco macro_inputs       10 macro inputs buffered, slew 0
    eco repair_hold        slow setup +0.256, hold +0.143, fast hold +0.050
    eco detailed_placement 44 touched nets

and ended::

    eco extracted          slow setup +0.264 (0.000, 0)  hold +0.143  fast setup +2.385  fast hold +0.050  slew 0  cap 0  route 0
    eco round 2: met

The round took 3,158 s on four threads, most of it detailed routing and
one antenna pass; it was judged against round 0, the last kept round.

4. Reading
==========

Both stages meet every figure of the ECO with the fill in two rounds:
trial B (05bf5ac, 0.3 ns margin) at +0.302 ns, trial C (05073eb) at
+0.264 ns, each with hold at +0.143 ns slow and +0.050 ns fast and no slew,
capacitance or router miss. Trial C's round 1 already met setup after
routing (+0.265 ns, against -0.139 ns in trial B's round 1), since the
repeated size-up leaves repair_timing little to do on estimates; its
second round repairs the SRAM inputs that the router detoured. Commits
2fe14e5 and 05073eb are the stage of the next release run.

The routing of the base stages does not depend on the thread count: the
release run's base, on fourteen threads, had 54,738, 27,779 and 26,408
violations after its first three routing iterations, the same as full-4
and full-5 on eight.

5. Not checked
==============

- The trials were run on full-5's routed base database, built on eight
  threads; the release run's base is built again and its ECO rounds may
  differ.
- No trial reached the GDS, the sign-off or the own checks.
- The detours of untouched SRAM input nets were read from the nets'
  extracted capacitance; the routes were not drawn.
