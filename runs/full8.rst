.. ============================================================================
.. full8.rst  Eighth full pass: release 1.3
.. ============================================================================

=====================================
Eighth full pass
=====================================

1. Run
======

Run full-8 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean clone of 8abcf9a (RTL of 51a33dc, the area recovery; pins placed from
release 1.1's LEF abstract; the ECO of 8b17712) with the locked files beside
it and an empty build folder, started at 21:33 on 2026-12-22 with the
machine to itself. Every stage ran once, from synthesis to the sign-off and
the own checks. It is release 1.3.

2. Base stages
==============

Stage times on fourteen threads, from the stage logs::

    synth        28 s
    floorplan    28 s
    place        about 410 s  (global placement 206 s, detailed 113 s)
    cts          214 s
    route        5,387 s  (global routing 279 s, detailed routing 2,873 s,
                           antenna repair after it about 2,200 s)
    final, gds   about 810 s  (route written 23:19:45, filled GDS 23:33:19)

Slow-corner timing of the base stages, in ns::

    placed (ideal clocks)          setup +0.330, worst path u_input.count_channel[0]
                                   to u_framestore.g_bad_count[2].count_q[1]
    after the tree and its repair  setup +0.405, hold +0.048
    global route                   setup +0.332, hold +0.049
    routed, extracted              setup +0.310, hold +0.098

Detailed routing ended with 0 violations. Antenna repair after it took four
rounds, each a diode insertion and a detailed-routing repair (times of the
repair routing from the router's summary lines)::

    round 1   179 nets in violation, 278 diodes, repair routing 1,245 s
    round 2    29 nets in violation,  52 diodes, repair routing   298 s
    round 3     3 nets in violation,   3 diodes, repair routing   148 s
    round 4     1 net in violation,    1 diode,  repair routing    66 s
    after       0 nets in violation

Routed wire: 4,974,714 um and 464,926 vias before the ECO. Run full-7 took
three rounds (164, 24 and 3 nets); the cause is still open (sandspit_yc
flow, section 6).

3. ECO stage
============

Each line gives slow setup WNS with the fill grounded, hold at slow and
fast, and the slew and capacitance counts (the ECO's own lines)::

    round 0 extracted (217 s)   setup -0.203 (1 endpoint)  hold +0.091  fast hold -0.008 (1)  slew 5  cap 0
                                lite_clk -0.135 ns slow, -0.157 ns fast after core_clk without fill
    round 1 (5,294 s)           70 drivers sized up in two passes (-0.203 to +0.208); 1 lite_clk
                                chain stage added (predicted -0.015 and -0.106 ns); 51 macro inputs
                                buffered; 677 touched nets rerouted (3,173 s); antenna passes on
                                27 and 0 nets
    round 1 extracted           setup +0.291  hold +0.137  fast hold +0.046  slew 0  cap 1   stepped
                                lite_clk -0.009 ns slow, -0.104 ns fast without fill
    round 2 (815 s)             3 drivers sized up; 2 macro inputs buffered; 1 A_DOUT register
                                given back its cell with an sg13g2_buf_4 on its output; 43
                                touched nets rerouted (305 s); antenna pass on 0 nets
    round 2 extracted           setup +0.305  hold +0.138  fast hold +0.050  slew 0  cap 0   met, kept

The ECO stage took 7,406 s. Round 1's detailed routing took 3,173 s, against
922 s for 540 nets in full-7; most of it was spent in tile iterations that
ran on one thread. The output buffer of 8b17712 ran here for the first
time, in round 2, and check-floorplan found every A_DOUT load within
69.6 um of its pin. The layout of the kept database
(``scripts/layout_picture.py`` on the ECO stage's DEF):

.. image:: full8_route.png
   :width: 100%

4. Sign-off
===========

``make signoff``'s sign-off run (``--record``) and ``signoff run
--release`` on the same build both passed every check but the record. The
record check of ``make signoff``'s run writes the figures and compares
none; the release run is in section 7. Table 1 gives the slack without
fill (the sign-off's) and with the fill grounded (``make fill-bound`` in
the same run). TNS is 0 in every row.

.. list-table:: Table 1. Slack of full-8 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without fill
     - Setup with
     - Hold without fill
     - Hold with
   * - func, capture
     - slow
     - +0.492
     - +0.249
     - +0.166
     - +0.135
   * - func, capture
     - typical
     - +1.719
     - +1.672
     - +0.085
     - +0.080
   * - func, capture
     - fast
     - +2.445
     - +2.417
     - +0.031
     - +0.050
   * - shift
     - slow, typical, fast
     - +14.288, +16.544, +17.772
     - +13.895, +16.323, +17.675
     - as func
     - as func

The grounded fill raised wire capacitance by 8.51% at every corner (slow:
1047.1 to 1136.1 pF). The worst paths without fill, from the sign-off's
slack items::

    setup/func/slow_1p08V_125C   0.4921 ns, u_linebuf.fetch_leftover$_DFF_P_/Q to
                                 u_linebuf.g_sram[5].u_sram.u_mem/A_DIN[37]
    setup/func/fast_1p32V_m40C   2.4454 ns, m_axi_wready to u_framestore.writes_open[7]$_SDFFE_PN0P_/D
    hold/func/slow_1p08V_125C    0.16596 ns, u_framestore.g_frame[2].valid_q[1]$_SDFFE_PN0P_/Q to
                                 u_linebuf.g_channel[2].context_q[2]$_DFF_P_/SCD
    hold/func/fast_1p32V_m40C    0.030664 ns, scan_in[2] to
                                 u_linebuf.g_channel[2].g_line[0].g_parity[1].word_q[62]$_DFF_P_/SCD

Other figures of the sign-off: IR drop 0.151% (1.807 mV), 46.801 mW at the
typical corner with 6.840 mW in the SRAMs, 63.29% utilization with 61,599
placed cells and 1,313,468 um^2 of standard cells, 5,014,941 um of wire and
468,080 vias, clock latency 2.214 ns and clock slew 91.6 ps, coverage
99.66% of lines and 98.94% of branches, mutants 90.0% and 90.0%, gate-level
simulation 24 of 24, bench runs 16 of 16, 43,529 synthesized cells with
35,757 logic cells and 11,840 registers. DRC took 3,350 s in this run and
801 s in the release run (section 7).

5. Area by unit
===============

The synthesized standard-cell area by unit, before and after the recovery,
is Table 1 of the record "Area recovery" (hierarchy kept), repeated here::

    unit         freeze 8446b4d   release 1.2 c1842b2   recovery 51a33dc   (um^2)
    linebuf          289,269           302,856              290,002
    framestore       190,485           192,235              190,578
    comb2d           148,435           171,106              150,411
    input            100,065           100,312              100,262
    blend             53,250            60,581               55,058
    framecomb         22,549            26,399               23,700
    rest              19,220            19,777               19,782
    total            823,272           873,265              829,794

The flat netlist that this run placed has 862,593 um^2 (at most 864,929),
and ``make check-floorplan`` on this run's final database measured a
starting utilization of 51.94% (at most 52.00%).

6. Own checks
=============

``make signoff`` ended ``own-verdict: PASS``: every own check passed and
every planted fault was caught.

.. list-table:: Table 2. Own checks of full-8
   :header-rows: 1

   * - Check
     - Result
   * - reset-xcheck, bench-extra
     - pass, planted faults caught
   * - scan-shift
     - pass: 8 chains shift back, 231 of 231 boundary flops capture in 12
       patterns
   * - check-floorplan
     - pass: start utilization 51.94%, 2016 A_DOUT loads, the farthest
       69.6 um from its pin, 11,840 of 11,840 scan flops stitched
   * - check-clocks
     - pass: core_clk mean 2.273 ns, max 2.526 ns slow (at most 2.70);
       lite_clk mean 2.227 ns; means 0.046 ns apart at slow and 0.094 ns
       at fast (at most 0.10)
   * - views, read-back
     - pass
   * - views-compare
     - pass: outline, 425 pins with directions, uses and 488 shapes, and
       the obstructions on every layer the same as release 1.1's; antenna
       figures changed on 396 of 409 pins
   * - fill-bound
     - pass: Table 1
   * - gated-share
     - pass: 11,499 of 11,840 flops stopped in the workload, 97.12%;
       99.80% behind a gate by structure
   * - power-idle, power-ratio
     - pass: idle 1.694 mW, 1.691 mW of it in standard cells; idle
       standard-cell power 4.23% of the workload's

The fast-corner clock match passed with 6 ps to spare. The ECO matches the
trees on its corner-scaled extraction, where the gap read -0.104 ns, and
check-clocks reads the nominal extraction at both corners, where it read
-0.094 ns; a buf_4 stage moves the slow gap about 2.4 times as far as the
fast one, so a whole stage could not bring both corners nearer.

``make views-compare``'s Liberty changes per port group (largest change of
any arc and of any pin capacitance)::

    fast_1p32V_m40C  clocks    -0.0918 ns lite_clk min_clock_tree_path      -0.0006 pF clk
                     comp_*    -0.3084 ns comp_valid setup                  -0.0956 pF comp_channel[1]
                     irq       -0.0480 ns irq from lite_clk                 +0.1101 pF irq
                     m_axi_*   -0.3519 ns m_axi_wdata[34] from clk          -0.1100 pF m_axi_wdata[23]
                     resets    -0.1317 ns rst_n setup                       +0.0780 pF rst_n
                     s_axil_*  +0.5277 ns s_axil_araddr[10] setup           +0.0994 pF s_axil_wdata[3]
                     scan      -0.3515 ns scan_in[3] setup                  -0.1586 pF scan_out[3]
                     ycc_*     +0.4275 ns ycc_frame_start from clk          +0.2409 pF ycc_y[7]
    slow_1p08V_125C  clocks    -0.1379 ns lite_clk min_clock_tree_path      -0.0007 pF clk
                     comp_*    -0.8039 ns comp_valid setup                  -0.1215 pF comp_channel[1]
                     irq       -0.0657 ns irq from lite_clk                 +0.1401 pF irq
                     m_axi_*   -1.1582 ns m_axi_wdata[34] from clk          -0.1401 pF m_axi_wdata[23]
                     resets    -0.2964 ns rst_n setup                       +0.0989 pF rst_n
                     s_axil_*  +1.5405 ns s_axil_araddr[10] setup           +0.1263 pF s_axil_wdata[3]
                     scan      -1.1241 ns scan_in[3] setup                  -0.2018 pF scan_out[3]
                     ycc_*     +1.2913 ns ycc_c[6] from clk                 +0.3065 pF ycc_y[7]

No Liberty pin, arc or table is missing or new, and no limit changed. Some
output arcs have new table indices, whose values the script does not
compare (its notes).

7. Release checks
=================

``signoff run signoff/sandspit_yc.toml --release`` on the same build,
started at 02:38 after ``make signoff`` had renewed ``runs/signoff.csv``
(committed with this record), ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs         10 of 10 items passed, 673 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  record      19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

An earlier ``--release`` run on the same build, started at 01:51 while
``make signoff``'s own run was still going, passed every check but the
record: it compared against release 1.2's ``runs/signoff.csv``, which the
``--record`` run had not yet renewed (power 46.801 against 48.065 mW,
43,529 against 51,305 synthesized cells, wire 5.015 against 5.481 m, among
others). Its DRC took 966 s, the passing release run's 801 s and the ``--record``
run's 3,350 s on the same GDS; the first two runs shared the machine, and
the cause of the difference was not looked into.

``make density`` on this build was started at 02:39 on six threads and was
cut off by the end of that session. It was run again on the same build at
9433c19 (``make density NUM_CORES=4``) from 03:46 to 04:50, beside other
work, and ended::

    OPEN  drc          3 of 4 items passed, 3860 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1229.28, 822.15) in sandspit_yc [open: ...]
    SIGNOFF PARTIAL sandspit_yc_density (not signed off): 0 passed; open: drc; ...

TM2.c, pending for the density configuration, is the only marker. Table 6
gives the density deck's figures over the outline, whose table took 968 s.

.. list-table:: Table 6. Density of full-8's GDS
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 36.39%
     - 35% to 55%
   * - GatPoly
     - 22.44%
     - at least 15%
   * - Metal1
     - 46.83%
     - 35% to 60%
   * - Metal2
     - 37.42%
     - 35% to 60%
   * - Metal3
     - 42.95%
     - 35% to 60%
   * - Metal4
     - 43.54%
     - 35% to 60%
   * - Metal5
     - 46.48%
     - 35% to 60%
   * - TopMetal1
     - 31.99%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70% (TM2.c, pending)

8. Not checked and open
=======================

* The placed setup with the frozen pins, +0.330 ns, is below release 1.2's
  placed +0.432 ns, against the recovery's rule to route only at placed
  timing no worse than release 1.2's. The run was routed anyway, and the
  routed and extracted setup is +0.492 ns (release 1.2: +0.389 ns).
* The fast clock match has 6 ps to spare (above).
* The ECO's antenna loop still ends after its third repair with no check
  after it; here the last pass of each round found 0 nets.
* Round 1's detailed routing took 3,173 s, mostly on one thread; the cause
  is not found.
