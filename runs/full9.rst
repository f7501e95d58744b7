.. ============================================================================
.. full9.rst  Ninth full pass: the release run of the clock power recovery
.. ============================================================================

==================
Ninth full pass
==================

1. Run
======

Run full-9 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean clone of ee4be7a (the clock power recovery of the record "Clock power
of release 1.3 and the tree trials"; RTL, pins and ECO as release 1.3) with
the locked files beside it and an empty build folder, started at 08:04 on
2026-12-23 with the machine to itself. It is the release run of release
1.4.

2. Base stages
==============

Stage times on fourteen threads, from the stage logs::

    synth          27 s
    floorplan      28 s
    place         323 s
    cts           393 s
    route       3,021 s  (global routing 232 s, detailed routing 1,667 s)
    final         194 s
    gds           467 s

The tree stage gave the same figures as trial clock-t36 of the clock power
record: 3,044 buffers sized (2,297 buf_8, 465 buf_2, 204 buf_4, 78 left at
buf_16), core_clk insertion 2.320 ns mean, 1.547 ns earliest and 2.510 ns
latest at the slow corner.

Slow-corner timing of the base stages, in ns::

    placed (ideal clocks)          setup +0.330 (full-8: +0.330)
    after the tree and its repair  setup +0.448, hold +0.050 (+0.405, +0.048)
    global route                   setup +0.347, hold +0.048 (+0.332, +0.049)
    routed, extracted              setup +0.298, hold +0.069 (+0.310, +0.098)
    routed, extracted, fast        setup +2.489, hold -0.020

Detailed routing ended with 0 violations. Antenna repair after it took
three rounds, each a diode insertion and a detailed-routing repair (repair
routing time summed from the router's iteration lines)::

    round 1   159 nets in violation, 264 diodes, repair routing 682 s
    round 2    15 nets in violation,  20 diodes, repair routing  91 s
    round 3     3 nets in violation,   6 diodes, repair routing  83 s
    after       0 nets in violation

The route stage took 3,021 s against full-8's 5,387 s (1,667 s of
detailed routing against 2,873 s, and three antenna rounds against four);
the causes were not looked into. Routed wire: 4,949,024 um and 459,691
vias before the ECO.

3. ECO stage
============

Each line gives slow setup WNS with the fill grounded, hold at slow and
fast, and the slew and capacitance counts (the ECO's own lines)::

    round 0 extracted (158 s)   setup -0.157 (2 endpoints)  hold +0.040  fast hold -0.021 (9)  slew 6  cap 0
                                lite_clk -0.176 ns slow, -0.167 ns fast after core_clk without fill
    round 1                     81 drivers sized up (-0.157 to +0.107); 2 lite_clk chain stages
                                added (predicted +0.065 and -0.066 ns); 48 macro inputs buffered;
                                614 touched nets rerouted (3,280 s); antenna pass 1 on 31 nets
                                (1,850 s in three antenna passes on 31, 6 and 1 nets)
    round 1 extracted           setup +0.261  hold +0.159  fast hold +0.039  slew 7  cap 2   stepped
                                lite_clk +0.089 ns slow, -0.056 ns fast without fill
    round 2                     3 drivers sized up; 5 macro inputs buffered; 1 A_DOUT register
                                given back its cell with a buffer on its output; 57 touched nets
                                rerouted
    round 2 extracted           setup +0.249  hold +0.160  fast hold +0.050  slew 0  cap 0   met, kept

The ECO stage took 6,906 s.

4. Sign-off
===========

``make signoff``'s sign-off run (``--record``) ended SIGNOFF PASS (29
checks; the record check writes the figures and compares none) and
own-verdict PASS, after 13,850 s in all. ``runs/signoff.csv`` is the
record that it renewed. Figures of its report, without fill (the
fill-bound figures are in ``make signoff``'s log and not copied here yet)::

    setup, func and capture   slow +0.479   typical +1.791   fast +2.496
    setup, shift              slow +14.088  typical +16.368  fast +17.623
    hold, every mode          slow +0.144   typical +0.081   fast +0.013
    power_mw                  41.398 (full-8: 46.801)
    clock_power_mw            13.752 (full-8: 19.039), 27.8% lower
    sequential, combinational 13.602 and 7.204 mW (13.90 and 7.57 mW in full-4)
    SRAMs                     6.840 mW
    IR drop                   0.145% (1.738 mV)
    utilization               61.24%
    wire                      4,982,040 um

The clock group fell by 5.287 mW and the whole workload's power by
5.403 mW, 102% of the clock saving. The estimate after the tree (13.810
mW routed equivalent, trial clock-t36) was 0.058 mW above the signed-off
figure. Fast-corner hold is +0.013 ns, against full-8's +0.031 ns.

5. Not done in this session
===========================

``signoff run --release``, ``make density`` on this build's filled GDS,
``make clock-power`` on its sign-off folder (the split by segment after
the recovery), the layout picture and the worst-path excerpts were not run
before the session's landing time. The build is kept at its state for the
next session, which continues on it with no input changed. Until then
release 1.4 is not declared, and the README's figures stay release 1.3's.
