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

The ECO stage ended at 03:31 with round 2 kept. Its sign-off run was still
to come when this record was written.

5. Not done
===========

The layout of the mends is not signed off. ``make signoff``'s sign-off
run and own checks on round 2's database, ``signoff run --release``,
``make density`` and the clock power split had not run before the
session's landing time, and the figures above are the ECO's own. The
round-0 database that the earlier ECO forms kept would have gone to the
sign-off with six slew misses, one fanout miss on the clock net above and
setup at -0.200 ns with the fill grounded, so it was not signed off. The
README's figures stay release 1.3's.
