.. ============================================================================
.. full7.rst  Seventh full pass: first release run of the recovered RTL
.. ============================================================================

=====================================
Seventh full pass
=====================================

1. Run
======

Run full-7 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean clone of 2fbfb5e (RTL of 51a33dc, the area recovery) with the locked
files beside it and an empty build folder on a freshly replaced machine,
started at 16:02 on 2026-12-22 with the machine to itself. Every stage ran
once, from synthesis to the sign-off and the own checks. It was meant as
release 1.3. It is not: the sign-off passed, but three own checks failed
(section 6), so ``signoff run --release``, ``make density`` and the release
records were not run on it.

2. Base stages
==============

Stage times on fourteen threads, from the stage logs and the result files::

    synth        about 30 s
    floorplan    26 s
    place        309 s
    cts          199 s    (4_1_cts 197 s)
    route        4,555 s  (global routing 223 s, detailed routing 2,309 s,
                           antenna repair after it about 2,000 s)
    final        about 230 s
    gds          about 740 s

Detailed routing ended with 0 violations. Antenna repair after it took
three rounds, each a diode insertion and a detailed-routing repair::

    round 1   164 nets in violation, 256 diodes, repair routing 883 s
    round 2    24 nets in violation,  28 diodes, repair routing 438 s
    round 3     3 nets in violation,   3 diodes, repair routing 162 s
    after       0 nets in violation

Routed wire: 4,962,067 um and 464,383 vias before the ECO. The cause of the
three rounds is still open (sandspit_yc flow, section 6).

3. ECO stage
============

Each line gives slow setup WNS with the fill grounded, hold at slow and
fast, and the slew and capacitance counts::

    round 0 extracted (181 s)   setup +0.249  hold +0.127  fast hold -0.005 (3)  slew 3  cap 0
                                lite_clk -0.297 ns after core_clk without fill, -0.145 ns with it
    round 1 (2,275 s)           20 drivers sized up (+0.249 to +0.404); 2 lite_clk chain buffers added;
                                50 macro inputs buffered; 540 touched nets rerouted (922 s);
                                antenna passes on 13, 1 and 1 nets
    round 1 extracted           setup +0.354  hold +0.138  fast hold +0.050  slew 0  cap 2   stepped
    round 2 (736 s)             4 drivers sized up (+0.354 to +0.408); 1 macro input buffered;
                                48 touched nets rerouted (370 s); antenna passes on 3 and 0 nets
    round 2 extracted           setup +0.408  hold +0.139  fast hold +0.050  slew 0  cap 0   met, kept

The ECO's third antenna pass of round 1 repaired and rerouted without a
check after it; round 2's last pass found 0, and the sign-off's antenna
check passed. The layout of the kept database (``scripts/layout_picture.py``
on the ECO stage's DEF):

.. image:: full7_route.png
   :width: 100%

4. Sign-off
===========

``make signoff``'s sign-off run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3280 s
    PASS  lvs         10 of 10 items passed, 868 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sandspit_yc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 gives the slack without fill (the sign-off's) and with the fill
grounded (``make fill-bound`` in the same run). TNS is 0 in every row.

.. list-table:: Table 1. Slack of full-7 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without fill
     - Setup with
     - Hold without fill
     - Hold with
   * - func, capture
     - slow
     - +0.564
     - +0.361
     - +0.120
     - +0.135
   * - func, capture
     - typical
     - +1.743
     - +1.700
     - +0.085
     - +0.082
   * - func, capture
     - fast
     - +2.454
     - +2.428
     - +0.012
     - +0.050
   * - shift
     - slow, typical, fast
     - +14.641, +16.727, +17.880
     - +14.373, +16.591, +17.806
     - as func
     - as func

The grounded fill raised wire capacitance by 8.53% at every corner (slow:
1043.7 to 1132.7 pF). The worst paths without fill::

    setup/func/slow_1p08V_125C   0.5643 ns, m_axi_wready to u_framestore.writes_open[7]$_SDFFE_PN0P_/D
    hold/func/fast_1p32V_m40C    0.011611 ns, m_axi_rdata[43] to u_framestore.response_data[43]$_DFF_P_/D

Other figures of the sign-off: IR drop 0.167% (2.006 mV), 46.503 mW at the
typical corner with 6.840 mW in the SRAMs, 63.3% utilization with 61,537
placed cells and 1,313,386 um^2 of standard cells (release 1.2, run full-6:
64.5% and 68,034 cells), 5,006,044 um of wire and 466,069 vias, coverage
99.66% of lines and 98.94% of branches, mutants 90.0% and 90.0%,
gate-level simulation 24 of 24, bench runs 16 of 16.

5. Area by unit
===============

The synthesized standard-cell area by unit, before and after the recovery,
is Table 1 of the record "Area recovery" (hierarchy kept; freeze 823,272,
release 1.2 873,265 and recovery 829,794 um^2). The flat netlist that this
run placed has 862,593 um^2, and ``make check-floorplan`` on this run's
final database measured a starting utilization of 51.94% (at most 52.00%).

6. Own checks
=============

``make signoff`` ended ``own-verdict: FAIL`` on three checks; every planted
fault was caught and every other check passed.

.. list-table:: Table 2. Own checks of full-7
   :header-rows: 1

   * - Check
     - Result
   * - reset-xcheck, bench-extra
     - pass: no control output unknown from cycle 6 to 7420, Y and C known
       in all 2307 results; case reset_comb passes
   * - scan-shift
     - pass: 8 chains shift back, 231 of 231 boundary flops capture in 12
       patterns
   * - check-floorplan
     - **fail**: one A_DOUT load 101.4 um from its pin (at most 100 um);
       every other item passed, start utilization 51.94%
   * - check-clocks
     - **fail** at the fast corner: core_clk and lite_clk means 0.105 ns
       apart (at most 0.10); slow 0.068 ns apart, core_clk mean 2.324 ns,
       max 2.640 ns (at most 2.70); SRAM lead 0.728 to 0.834 ns slow,
       0.274 to 0.361 ns fast
   * - views, read-back
     - pass: 814 port slacks of the model within 0.050 ns of the block's
   * - views-compare
     - **fail**: 364 of 425 pins moved (outline, pin count, directions and
       uses the same); obstruction pieces of 138.4 um^2 on Metal2 and
       11.5 um^2 on Metal3 moved with them
   * - fill-bound
     - pass: Table 1
   * - gated-share
     - pass: 11,499 of 11,840 flops stopped in the workload, 97.12%;
       99.80% behind a gate by structure
   * - power-idle, power-ratio
     - pass: idle 1.666 mW; idle standard-cell power 4.19% of the
       workload's

The causes, found on this run's databases:

* **Pins.** The flow placed the pins with region constraints alone, and
  the IO placer put them where the recovered RTL's placement pulled them.
  Release 1.2 kept release 1.1's pins only because its RTL and placement
  were the same.
* **A_DOUT load.** ECO round 2 sized
  ``u_linebuf.g_channel[2].g_line[0].g_parity[1].word_q[10]`` from
  sg13g2_sdfrbpq_1 to _2 on the worst path, and detailed placement moved
  the larger cell 34 um, to 101.4 um from its A_DOUT pin. The base
  database had no A_DOUT load over 95 um.
* **Clock match.** The ECO matched the trees at the slow corner only, and on
  the corner-scaled fill-free parasitics less a fill offset. The core_clk
  tree has more wire than the lite_clk chain, so an sg13g2_buf_4 stage moves
  the gap about 0.13 ns at the slow corner and 0.055 ns at the fast one.
  Two stages left the slow gap at -0.068 ns and the fast one at -0.105 ns;
  three give about +0.05 and -0.05 ns.

7. Fixes and their tests
========================

* 4508cd5: ``flow/pin_place.tcl`` places each signal pin where release
  1.1's LEF abstract, the reference of ``make views-compare``, has it. On
  this run's skip-IO placement, 0 of 425 pins then differ from the
  reference. Synthesis and placement of 4508cd5 from an empty build folder
  (run pins-1, eight threads, 294 s for the place stage) gave placed setup
  +0.330 ns at the slow corner, on the path u_input.count_channel[0] to
  u_framestore.g_bad_count[2].count_q[1] (area-9 with free pins: +0.564 ns;
  release 1.2: +0.432 ns). On that placement, the flow part of ``make ci``
  (check-floorplan and its fault, the flow's planted faults, ``signoff run
  --early`` and scan-shift) passed.
* 8a0aa40 and 3867c9b: the ECO plans the lite_clk chain on the previous
  round's extraction without fill, at both corners, choosing the number of
  stages that makes the larger gap smallest; each round now writes its
  fill-free SPEF. The fast corner's late arrival is read as the session's
  early one times 1.05 / 0.95, which reproduced check-clocks' fast means on
  this run's database (0.9667 ns x 1.1053 = 1.068 ns). The registers that
  A_DOUT pins drive are left out of the size-up, and whatever the resizer
  gave them is undone before placement. A first test with dont_touch on
  them stopped at RSZ-3006, since dont_touch also forbids buffering their
  inputs.
* Run eco-fix-1 is ``make eco ECO_VARIANT=eco3 NUM_CORES=14`` of 3867c9b's
  ECO files on this run's routed database (the base stages up to date).

  - Round 0 read lite_clk -0.297 ns slow and -0.219 ns fast after core_clk
    without fill. Round 1 planned three stages, predicted +0.063 and
    -0.067 ns, and after routing read +0.089 and -0.057 ns on the
    corner-scaled extraction; round 2 kept the chain. ``check_clocks.tcl``
    on round 2's routed database with its fill-free extraction at the
    nominal capacitance, as ``make check-clocks`` reads it, passed every
    item: 0.060 ns apart at the slow corner, 0.050 ns at the fast one,
    core_clk max 2.640 ns. No A_DOUT load of round 2 stood over 95 um.
  - Round 1 stepped (+0.377 ns slow with the fill, 4 slew and 2 capacitance
    misses). Round 2 reached +0.402 ns, hold +0.139 and +0.050 ns, slew 0,
    but gave back two A_DOUT flops the cells that the resizer had sized up
    for their load, and their outputs then drove 0.38 and 0.35 pF against
    0.30 pF. Against round 0 the round did not converge, so the stage kept
    round 0, which fails the clock match. The stage's own verdict was
    therefore a miss.
  - Commit 8b17712 gives such a flop's output an sg13g2_buf_4 at the flop
    instead. On round 2's database a probe session inserted it where
    intended (the flop keeps sg13g2_sdfrbpq_1 and its place, and the buffer
    takes the four loads); it has not run through an ECO round.

8. Not checked and open
=======================

* Release 1.3 is not made. The next release run is ``make signoff`` from an
  empty build folder at the fixes' commit; its placement differs from this
  run's, since the pins move back.
* ``signoff run --release``, ``make density`` and ``make views-compare``
  against a passing build were not run.
* The placed setup with the frozen pins (+0.330 ns) is below release 1.2's
  placed figure; it was not routed.
* ``runs/signoff.csv`` still holds release 1.2's figures; this run's
  ``--record`` output was not committed, since it is not a release.
