.. ============================================================================
.. full10.rst  Tenth full pass: the layout of the line-buffer mends
.. ============================================================================

==================
Tenth full pass
==================

1. Run
======

Run full-10 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a
clean clone of 1b4972e with the locked files beside it and an empty build
folder, started at 23:42 on 2026-12-23. It lays out the mends of DR-29 (the
line-buffer window after a shorter line) and DR-30 and DR-31 (AXI4-Lite
outputs and writes at lite_rst_n) of the design review, at the frozen
outline and pins and with the clock power recovery of commit ee4be7a (run
full-9). Two earlier runs of the mends were
stopped, and section 2 gives why.

2. Stopped runs
===============

Run full-10a (5a43a31, the first form of the mends) was stopped in detailed
routing. Its slow-corner setup, in ns::

    placed (ideal clocks)          -0.207  m_axi_wready to writes_open[7]
    after the tree and its repair  -0.414  stall_q to a capture gate of channel 3
    global route                   -0.507  m_axi_wready to g_queue[3].ready_q

The repair after the tree had built chains of 23 and 11 sg13g2_buf_1 on
the m_axi_wready paths to ready_q and writes_open, 2.3 and 1.3 ns of delay
on paths with +2.96 ns of hold slack, and global routing's repair did not
remove them. From ad3f471 on, the repair after the tree sizes, swaps pins
and clones but inserts no buffer (``flow/cts_skew.tcl``).

Run full-10b (ad3f471, with that repair and the DR-31 write mend) reached
setup +0.245 ns and hold +0.050 ns after the tree, and +0.036 ns and +0.050
ns after global routing, placed at -0.121 ns on scan_en (ideal clocks). It
was stopped in detailed routing because its synthesized standard cells,
873,813 um^2, gave a starting utilization of 52.22%, over the 52% that
``make check-floorplan`` holds. The per-channel window selects of that form
cost about 6,300 um^2 in the line buffer. Commit 1b4972e picks the window
lines once after the channel select, from four registered reach bits, and
samples the line heads before their one-word shift instead of through a
64-bit multiplexer per place, which gives 864,479 um^2 (52.0%).

3. Base stages
==============

Stage times on fourteen threads, from ``make``'s stage lines::

    synth          30 s
    floorplan      35 s
    place         382 s
    cts           438 s
    route       2,650 s  (global routing 226 s, detailed routing 1,165 s)
    final         240 s
    gds           555 s

Slow-corner timing of the base stages, in ns (full-9 in parentheses)::

    placed (ideal clocks)          setup -0.019 on the rst_n input (+0.330)
    after the tree and its repair  setup +0.243, hold +0.050 (+0.448, +0.050)
    global route                   setup +0.240, hold +0.050 (+0.347, +0.048)
    routed, extracted              setup +0.144, hold +0.085 (+0.298, +0.069)
    routed, extracted, fast        setup +2.419, hold +0.006 (+2.489, -0.020)

After the tree, core_clk insertion was 2.213 ns mean, 1.396 ns earliest and
2.454 ns latest at the slow corner, and lite_clk 2.246 ns mean. Detailed
routing ended with 0 violations. Antenna repair after it took five rounds,
each a diode insertion and a detailed-routing repair (repair routing time
summed from the router's elapsed-time lines)::

    round 1   149 nets in violation, 312 diodes, 729 s
    round 2    22 nets in violation,  48 diodes, 435 s
    round 3     4 nets in violation,   6 diodes, 272 s
    round 4     1 net in violation,    1 diode,  235 s
    round 5     1 net in violation,    1 diode,  239 s
    after       1 net in violation, left to the ECO stage

4. ECO stage
============

Each line gives slow setup WNS with the fill grounded (with its TNS and
endpoint count), hold at slow and fast, and the ECO's counts of slew and
fanout misses (the ECO's own lines)::

    round 0 extracted   setup -0.200 (-0.682, 6)  hold +0.051  fast hold -0.014 (-0.021, 4)
                        slew 6  fanout 1  clock fanout 1

The clock net over the fanout limit of 8 is clknet_2_0__leaf_linebuf_clk,
driven by an sg13g2_buf_16 with nine sinks: four leaf buffers of the line
buffer's tree, the delay chain delaybuf_110 and the SRAM taps of SRAMs 0,
1, 4 and 5. Round 1 was run five times on the same routed database, each
time with only the ECO's scripts changed:

.. list-table:: Table 1. ECO round 1 on full-10's routed database
   :header-rows: 1

   * - Commit
     - Clock net over the limit
     - Round 1 extracted
     - Outcome
   * - 1b4972e
     - split into two groups, each behind a new sg13g2_buf_8 (hold -0.173
       ns at 12 endpoints before the hold repair); 681 nets rerouted
     - setup -0.318 (-2.496, 15), hold -0.358 (40), fast hold -0.318 (98)
     - not converged, round 0 kept (1,349 s)
   * - b465137, 866f96e
     - SRAM 1 moved onto SRAM 0's tap buffer and SRAM 1's tap deleted,
       through the database and then through the timer's edit commands
     - none
     - the ECO stopped at the next buffer insertion (EST-0104, inconsistent
       parasitics state)
   * - 2c568e0
     - SRAM 1's tap moved behind SRAM 0's by one pin
     - none
     - stopped in the same way
   * - 6f8fb95
     - SRAM 0's and SRAM 1's taps behind one new sg13g2_buf_8; 630 nets
       rerouted
     - setup +0.312, hold +0.080, fast hold -0.015 (-0.026, 4), slew,
       capacitance and fanout 0
     - not converged, because the fast hold miss grew from 0.021 to 0.026
       ns; round 0 kept (1,321 s)

From d156f68 a round also steps, and is repaired by the next round, when
its setup and hold misses together shrink. That ECO was started at 02:49 on
the same build. Its round 1 gave the figures of 6f8fb95 again and stepped,
and round 2 buffered three macro inputs, added 24 hold buffers and
rerouted the touched nets::

    round 1 extracted   setup +0.312  hold +0.080  fast hold -0.015 (-0.026, 4)   stepped
    round 2 extracted   setup +0.313  hold +0.193  fast hold +0.050   slew, cap and fanout 0   met, kept

The ECO stage ended at 03:31 with round 2 kept. The session's stop at 03:33
cut off the stage's metal fill, which ``make fill FLOW_VARIANT=eco`` ran
alone on the same build at 03:47 before the sign-off below. A ``make -n``
just before had written the stage's stamp without running anything, which
``scripts/stage.sh`` no longer does (4a8672a).

5. Sign-off of the ECO at d156f68
=================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on that build (commit
08a2cd1, whose flow files are those of d156f68), started at 03:57, ended::

    FAIL  clocks       21 of 24 items passed, 250 s
            fail slew/func/typ_1p20V_25C: 172.67 ps (at most 150),
                 u_linebuf.g_channel[1].b_capture_parity_q$_DFFE_PP_/CLK; 1 of 11816 pins over
            (the same in shift and capture)
    PASS  drc          3 of 3 items passed, 3191 s
    SIGNOFF FAIL sandspit_yc (not signed off): 28 passed; failed: clocks

Every other check passed: setup +0.419 ns at the slow corner (m_axi_wready
to the write gate of the frame store), hold +0.197 ns slow and +0.045 ns
fast, IR drop 0.183%, 40.947 mW with 12.883 mW in the clock, 61,164 placed
cells, LVS in 801 s.

The register over the limit stood at (1801, 1327) um, 450 um from its leaf
buffer clkbuf_2_3_0_linebuf_clk_regs at (1758, 873) um on the branch of
the line buffer's tree that clocks registers without a gate. The other
five sinks of that net lie within 190 um of the buffer and had 107 to 129
ps. The register had the same place after global placement, so the clock
tree stage grouped it with registers far from it, and nothing in the flow
judged a register clock pin's slew at the typical corner. The ECO's own
slew count follows the Liberty limits, which this pin met. At the slow
corner the pin read 216 ps, 1.25 times its typical slew, the least ratio
of the 29 register clock pins over 90 ps typical (the others 1.33 to 1.64).

The own checks ended ``own-verdict: FAIL``:

* ``fill-bound`` failed because both of its sign-off runs, with and
  without the grounded fill, failed clocks on the same pin (181.38 ps
  with the fill). Its slack table: setup +0.419 ns without and +0.306 ns
  with the fill at the slow corner, hold +0.045 and +0.049 ns fast.
* ``scan-shift-fault`` failed otherwise than planted: beside the five
  planted faults, the capture checks of 12 registers of the AXI4 master
  (writes_open, m_axi_awvalid, reserve_count) failed, because their
  patterns held values of their cones on chain 5 or 6, which the two
  planted chain faults stop from loading.
* Every other own check passed, with gated-share at 97.11% (11,475 of
  11,816 flops) and power-ratio at 4.29%.

6. The ECO at 6ef3a06
=====================

Commits f0e29e2 and 6ef3a06 add an ECO edit after the clock split: a
register clock pin whose slow-corner slew is over 0.175 ns gets an
sg13g2_buf_8 of its own, halfway between its net's driver and the
register, the worst pin first, and the count of such pins is a miss of the
round (sandspit_yc flow, section 2.1). The scan bench no longer judges a
capture whose pattern holds values of its cone on a chain that does not
shift (sandspit_yc flow, section 5.1). On the kept database of section 5,
``make scan-shift`` then passed with 462 capture checks and ``make
scan-shift-fault`` caught exactly its five faults, with 40 checks left out.

The ECO stage ran again at 6ef3a06 from the same routed database (the base
stages were copied to an empty build folder, and their stamps held), started
at 04:46 on fourteen threads::

    round 0 extracted   setup -0.200 (-0.682, 6)  hold +0.051  fast hold -0.014 (-0.021, 4)
                        slew 6  fanout 1  clock fanout 1  clock slew 5
    round 1             94 drivers sized up in three passes; the SRAM taps of a pair behind
                        one buffer; 1 register clock pin buffered; 1 lite_clk chain stage
                        added; 64 macro inputs buffered; 55 hold buffers; 632 touched nets
                        rerouted; antenna passes on 22, 3 and 1 nets (1,824 s)
    round 1 extracted   setup +0.314  hold +0.076  fast hold -0.017 (-0.041, 7)
                        slew, cap, fanout and clock slew 0                         stepped
    round 2             2 drivers sized up; 2 macro inputs buffered; 23 hold buffers;
                        75 touched nets rerouted; antenna passes on 1 and 0 nets (738 s)
    round 2 extracted   setup +0.321  hold +0.193  fast hold +0.049
                        slew, cap, fanout and clock slew 0                         met, kept

The clock slew count of round 0 reads the grounded fill, with which the
five registers of the far register's net stood over 0.175 ns; buffering
the far one took all five under. Round 1's third antenna pass found 1 net
and inserted its diode, after which the loop has no check (sandspit_yc
flow, section 6); round 2's passes ended at 0. Round 2 ended at 05:32
with round 2 kept, and the stage with its fill at 05:49 (3,771 s). The
layout of the kept database (``scripts/layout_picture.py`` on the ECO
stage's DEF):

.. image:: full10_route.png
   :width: 100%

7. Sign-off
===========

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 4a8672a on that
build, with every stage up to date, started at 05:49 and ended at 06:45::

    PASS  clocks       24 of 24 items passed, 279 s
    PASS  lvs          10 of 10 items passed, 886 s
    PASS  drc           3 of 3 items passed, 3321 s
    SIGNOFF PASS sandspit_yc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-verdict: PASS

The record check writes the figures and compares none; ``runs/signoff.csv``
renewed by it is committed at 7f6d711. Table 2 gives the slack without fill
(the sign-off's) and with the fill grounded (``make fill-bound`` in the
same run). TNS is 0 in every row.

.. list-table:: Table 2. Slack of full-10 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without fill
     - Setup with
     - Hold without fill
     - Hold with
   * - func, capture
     - slow
     - +0.423
     - +0.312
     - +0.198
     - +0.190
   * - func, capture
     - typical
     - +1.687
     - +1.637
     - +0.106
     - +0.104
   * - func, capture
     - fast
     - +2.417
     - +2.385
     - +0.042
     - +0.049
   * - shift
     - slow, typical, fast
     - +14.173, +16.469, +17.657
     - +13.896, +16.315, +17.562
     - as func
     - as func

The grounded fill raised wire capacitance by 8.48% at every corner (slow:
1103.0 to 1196.5 pF). The worst paths without fill, from the sign-off's
slack items::

    setup/func/slow_1p08V_125C   0.42303 ns, m_axi_wready to u_framestore.writes_open[6]$_SDFFE_PN0P_/D
    setup/func/fast_1p32V_m40C   2.4175 ns, m_axi_wready to u_framestore.writes_open[6]$_SDFFE_PN0P_/D
    hold/func/slow_1p08V_125C    0.19825 ns, u_framecomb.difference_history[90]$_DFF_P_/Q to
                                 u_linebuf.g_channel[3].word_ok_q[2]$_SDFFE_PN0P_/SCD
    hold/func/fast_1p32V_m40C    0.042493 ns, u_blend.g_history_bank[3].channel_luma[31]$_DFF_P_/Q to
                                 u_blend.ycc_channel[1]$_SDFF_PN0_/SCD

The register clock pins reached 102.18 ps at the typical corner at most
(u_linebuf.g_channel[3].a_capture_q), against 172.67 ps in section 5.
Other figures of the sign-off: IR drop 0.183% (2.196 mV), 40.955 mW at the
typical corner with 6.840 mW in the SRAMs and 12.889 mW in the clock
group, 61.19% utilization with 61,154 placed cells and 1,230,123 um^2 of
standard cells, 5,234,269 um of wire and 464,926 vias, clock latency 2.124
ns, coverage 99.58% of lines and 98.73% of branches, mutants 90.0% and
90.0%, gate-level simulation 24 of 24, bench runs 16 of 16, 43,741
synthesized cells with 35,956 logic cells and 11,816 registers, LVS over
183,001 instances, 61,281 nets and 425 ports.

.. list-table:: Table 3. Own checks of full-10
   :header-rows: 1

   * - Check
     - Result
   * - reset-xcheck, bench-extra
     - pass, planted faults caught
   * - scan-shift
     - pass: 8 chains shift back, 231 of 231 boundary flops capture in 13
       patterns, 462 checks; the planted faults caught with 40 checks
       left out
   * - check-floorplan
     - pass: start utilization 51.99%, 2016 A_DOUT loads, the farthest
       73.4 um from its pin, 11,816 of 11,816 scan flops stitched
   * - check-clocks
     - pass: core_clk mean 2.172 ns, max 2.568 ns slow (at most 2.70);
       lite_clk mean 2.178 ns; means 0.006 ns apart at slow and 0.078 ns
       at fast (at most 0.10); SRAM clocks 0.568 to 0.877 ns ahead of
       their registers (slow)
   * - views, read-back
     - pass
   * - views-compare
     - pass: outline, 425 pins with directions, uses and 488 shapes, and
       the obstructions on every layer the same as release 1.1's; antenna
       figures changed on 387 of 409 pins
   * - fill-bound
     - pass: Table 2
   * - gated-share
     - pass: 11,475 of 11,816 flops stopped in the workload, 97.11%;
       99.80% behind a gate by structure
   * - power-idle, power-ratio
     - pass: idle 1.467 mW, 1.464 mW of it in standard cells; idle
       standard-cell power 4.29% of the workload's

``make views-compare``'s Liberty changes per port group (largest change of
any arc and of any pin capacitance)::

    fast_1p32V_m40C  clocks    -0.0729 ns lite_clk min_clock_tree_path      -0.0007 pF clk
                     comp_*    -0.3111 ns comp_valid setup                  -0.0795 pF comp_channel[1]
                     irq       +0.0434 ns irq from lite_clk                 -0.0004 pF irq
                     m_axi_*   -0.4404 ns m_axi_wdata[34] from clk          -0.1376 pF m_axi_wdata[35]
                     resets    +1.6055 ns lite_rst_n setup                  +0.1601 pF rst_n
                     s_axil_*  -0.3752 ns s_axil_awvalid hold               +0.0502 pF s_axil_araddr[4]
                     scan      -0.2982 ns scan_in[3] setup                  -0.1732 pF scan_out[3]
                     ycc_*     +0.3783 ns ycc_c[8] from clk                 +0.2030 pF ycc_c[6]
    slow_1p08V_125C  clocks    -0.1722 ns lite_clk min_clock_tree_path      -0.0009 pF clk
                     comp_*    -1.0112 ns comp_valid setup                  -0.1016 pF comp_channel[1]
                     irq       +0.1469 ns irq from lite_clk                 -0.0005 pF irq
                     m_axi_*   -1.3121 ns m_axi_wdata[34] from clk          -0.1752 pF m_axi_wdata[35]
                     resets    +4.3982 ns lite_rst_n setup                  +0.1972 pF rst_n
                     s_axil_*  +1.0334 ns s_axil_awaddr[2] setup            +0.0639 pF s_axil_araddr[4]
                     scan      -0.9977 ns scan_in[3] setup                  -0.2204 pF scan_out[3]
                     ycc_*     +1.1571 ns ycc_c[8] from clk                 +0.2584 pF ycc_c[6]

lite_rst_n's setup arc grew because the port now resets the AXI4-Lite
outputs and irq directly (DR-30), where release 1.1 registered it first.

Clock power by tree segment (``make clock-power`` on the sign-off's
folder, typical corner, the workload's activity), in mW::

    segment                   cells   wire pF   total mW
    above the root gates          1     0.053      0.035
    root gates                    7     0.018      0.033
    root gate to leaf gate      155     8.098      4.325
    root gate to registers      148     3.026      2.571
    leaf gates                  230     0.586      0.595
    below the leaf gates       3139    93.226      4.552
    free-running tree            21     0.487      0.469
    SRAM taps                    10     0.028      0.089
    lite_clk tree                99     0.890      0.220
    all walked                 3810               12.889

Release 1.3 (run full-8) had 19.039 mW in the clock group.

8. Release checks and density
=============================

``signoff run signoff/sandspit_yc.toml --release -j 10 --out
build/signoff/release`` at 7f6d711 on the same build, started at 06:47,
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs         10 of 10 items passed, 731 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  record      19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.4. ``make density NUM_CORES=4`` at 4a8672a on the same
GDS ran from 06:01 to 06:51, beside the sign-off run, and ended::

    OPEN  drc          3 of 4 items passed, 3009 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    SIGNOFF PARTIAL sandspit_yc_density (not signed off): 0 passed; open: drc

TM2.c, pending for the density configuration, is the only marker. Table 4
gives the density deck's figures over the outline.

.. list-table:: Table 4. Density of full-10's GDS
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 35.88%
     - 35% to 55%
   * - GatPoly
     - 22.56%
     - at least 15%
   * - Metal1
     - 47.11%
     - 35% to 60%
   * - Metal2
     - 37.66%
     - 35% to 60%
   * - Metal3
     - 43.07%
     - 35% to 60%
   * - Metal4
     - 43.39%
     - 35% to 60%
   * - Metal5
     - 47.00%
     - 35% to 60%
   * - TopMetal1
     - 31.99%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70% (TM2.c, pending)

Activ stands 0.88 points above its minimum, against 1.39 points in run
full-8.

9. Not checked and open
=======================

* The ECO's register clock slew limit at the slow corner stands in for the
  sign-off's typical-corner limit and rests on this run's ratios only
  (section 5).
* The base stages of section 6's ECO were copied from the build of
  sections 3 to 5, not rebuilt; their stage stamps matched the committed
  inputs, so ``make`` took them as up to date.
* Round 1's third antenna pass of section 6 had 1 net with no check
  after its repair; round 2 and the sign-off's antenna check found none.
* The DRC of the sign-off run took 3,321 s and that of the release run
  828 s on the same GDS; the cause was not looked into.
* The two review cases of the design review, section 1, that failed alike
  before and after the mends were not investigated.
