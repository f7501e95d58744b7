.. ============================================================================
.. clock_power1.rst  Clock power of release 1.3 and the tree trials
.. ============================================================================

==============================================
Clock power of release 1.3 and the tree trials
==============================================

1. Baseline
===========

Release 1.3 (run full-8) spends 19.039 mW of its 46.801 mW in the clock
network, by the sign-off's power check: final netlist, the typical corner's
extraction and the workload's own activity (``clock_power_mw`` and
``power_mw`` of full-8's sign-off report). The clock group of that check
holds every cell with a clock on an output, flops excluded, which is 4,626
cells.

``make clock-power`` (``scripts/clock_power.tcl``) reads the same layout,
extraction and activity, walks the trees from the clock ports and splits
the group by segment. On full-8's sign-off folder it gave the check's
figure exactly (19.039 mW); that folder was read on the machine that ran
full-8 and is not kept, so Tables 1 to 4 are the figures of that run. Table 1 gives the split. The rate is the mean toggle rate
of the segment's outputs over that of port ``clk``, and the wire is the
wire capacitance of the nets that the segment drives.

.. list-table:: Table 1. Clock power of full-8 by segment (typical corner, workload)
   :header-rows: 1

   * - Segment
     - Cells
     - Wire (pF)
     - Rate
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Above the root gates (buf_16 1)
     - 1
     - 0.042
     - 1.000
     - 0.017
     - 0.016
     - 0.033
   * - Root gates (slgcp_1 7)
     - 7
     - 0.015
     - 0.997
     - 0.024
     - 0.008
     - 0.032
   * - Root gate to leaf gate (buf_16 157, buf_4 17, buf_1 10)
     - 184
     - 7.536
     - 0.997
     - 2.716
     - 1.941
     - 4.657
   * - Root gate to registers (buf_16 147, buf_8 2)
     - 149
     - 2.670
     - 0.997
     - 2.462
     - 1.047
     - 3.509
   * - Leaf gates (slgcp_1 230)
     - 230
     - 0.489
     - 0.078
     - 0.542
     - 0.058
     - 0.600
   * - Below the leaf gates (buf_16 3,079, buf_8 90)
     - 3,169
     - 92.777
     - 0.110
     - 5.682
     - 3.252
     - 8.939
   * - Free-running tree (buf_16 23)
     - 23
     - 0.360
     - 1.000
     - 0.384
     - 0.133
     - 0.516
   * - SRAM taps (buf_8 8, buf_4 6)
     - 14
     - 0.028
     - 0.997
     - 0.091
     - 0.018
     - 0.109
   * - lite_clk tree (buf_16 77, slgcp_1 18, buf_4 2, buf_1 1)
     - 98
     - 1.610
     - 0.123
     - 0.199
     - 0.099
     - 0.298
   * - Dummy loads of the tree builder (inv_1 499, inv_2 79, inv_4 67, buf_16 54, buf_8 49, others 3)
     - 751
     - 0
     - 0
     - 0.346
     - 0
     - 0.346
   * - All
     - 4,626
     -
     -
     -
     -
     - 19.039

The tree builder used sg13g2_buf_16 alone (``CTS-0052``): no buffer list
was given, and its inference kept only that cell. 3,538 buf_16 take
17.237 mW, 11.362 mW of it their own internal power. By name, the tree
buffers (``clkbuf_*``, 3,326) take 13.376 mW, the tree builder's delay
buffers (``delaybuf_*``, 150) 3.355 mW, the fanout splits of
``flow/cts_skew.tcl`` (92 buf_8) 0.731 mW and the clock gates 0.647 mW.

The root gates are open in 99.7% of the workload's cycles, so the 333
buffers between them and the leaf gates or their registers run at the full
rate and take 8.166 mW. The leaf gates pass 7.8% of the cycles, and the
3,169 buffers below them 11%.

The power by tree, in Table 2, follows the cells and their rates rather
than the register counts.

.. list-table:: Table 2. Clock power of full-8 by tree
   :header-rows: 1

   * - Tree
     - Registers
     - Clock cells
     - Power (mW)
   * - comb2d
     - 2,388
     - 616
     - 4.999
   * - linebuf
     - 3,921
     - 1,326
     - 4.263
   * - framestore
     - 2,592
     - 899
     - 3.285
   * - blend
     - 842
     - 262
     - 1.877
   * - input
     - 1,446
     - 477
     - 1.758
   * - framecomb
     - 406
     - 120
     - 0.896
   * - motion
     - 105
     - 53
     - 0.767
   * - free-running
     - 18
     - 24
     - 0.549
   * - lite_clk
     - 122
     - 98
     - 0.298
   * - dummy loads
     -
     - 751
     - 0.346

There are 230 leaf gates below the seven root gates (18 more gate lite_clk
registers). Table 3 gives the registers below each.

.. list-table:: Table 3. Registers below each leaf gate
   :header-rows: 1

   * - Registers
     - 1 to 8
     - 9 to 16
     - 17 to 32
     - 33 to 64
     - 65 to 128
     - over 128
   * - Leaf gates
     - 0
     - 52
     - 76
     - 71
     - 16
     - 15

The trees are deep, with 11 to 21 cells from the port to a register, and
part of the insertion is padding. Table 4 gives the depth and the mean
insertion at the typical corner, with the share of the arrival spent in
cells that exist only to balance: the tree builder's delay buffers, the
chains at the tops of the trees, the SRAM tap trims and the lite_clk
chain.

.. list-table:: Table 4. Depth and padding of full-8's trees (typical corner)
   :header-rows: 1

   * - Tree
     - Registers
     - Depth
     - Mean insertion (ns)
     - Padding (ns)
     - Padding share
   * - linebuf
     - 3,921
     - 11 to 19
     - 1.520
     - 0.127
     - 8.3%
   * - comb2d
     - 2,388
     - 12 to 19
     - 1.487
     - 0.323
     - 21.7%
   * - framestore
     - 2,592
     - 12 to 17
     - 1.484
     - 0.327
     - 22.0%
   * - input
     - 1,446
     - 13 to 16
     - 1.486
     - 0.406
     - 27.3%
   * - blend
     - 842
     - 15 to 21
     - 1.462
     - 0.458
     - 31.3%
   * - framecomb
     - 406
     - 15 to 18
     - 1.451
     - 0.455
     - 31.4%
   * - motion
     - 105
     - 16 to 19
     - 1.459
     - 0.550
     - 37.7%
   * - free-running
     - 18
     - 14 to 21
     - 1.463
     - 1.105
     - 75.5%
   * - lite_clk
     - 122
     - 9 to 12
     - 1.426
     - 0.683
     - 47.9%
   * - all
     - 11,840
     -
     - 1.493
     - 0.290
     - 19.4%

The line buffer's tree is the latest before balancing (2.300 ns mean at
the slow corner in full-8's tree stage, against 1.550 to 2.107 ns for the
other gated trees), and every other tree is padded at its top to meet it.

2. Recoveries
=============

Each recovery below is estimated from Table 1 and the typical Liberty of
the cells. A buffer's internal energy for one rising output edge, at the
tree's slews and loads, is 0.078 pJ for buf_16, 0.040 pJ for buf_8,
0.019 pJ for buf_4 and 0.010 pJ for buf_2; their input pins are 17.0, 8.6,
3.7 and 2.6 fF. At the full rate a buf_16 of the tree takes 16.7 uW of
internal power (2.462 mW over the 147 buf_16 that drive registers below the
root gates). Switching power is C x (1.2 V)^2 x 115 MHz x rate, 0.166 mW
for each pF at the full rate. They are listed largest first.

#. **Buffers that drive registers alone, below the leaf gates, sized to
   their load.** 3,079 buf_16 take 5.682 mW of internal power there at a
   rate of 0.110. As buf_8 they would take 0.040/0.078 of it, a saving of
   2.77 mW, and their input pins would shed 3,079 x 8.4 fF = 25.9 pF, or
   25.9 x 0.166 x 0.110 = 0.47 mW: 3.2 mW in all. As buf_4 the saving would
   be 4.3 + 0.75 = 5.0 mW. A buffer that drives eight flops within 60 um
   needs neither size, but a weaker one is slower: buf_4 added 0.045 to
   0.081 ns to such a stage, buf_8 0.003 to 0.011 ns (figures that the
   sizing step printed in trial t21e).

   *Insertion:* a leaf stage gets at most the step that it is allowed
   later. The line buffer's tree is the latest and sets the insertion, so
   its leaves get the smallest step (0.02 ns); the other trees are padded
   at their tops to the latest one anyway, and their leaves may take
   0.05 ns. *Matching:* the tops are padded after the sizing, so the trees
   stay matched by construction, and the lite_clk chain is added after
   that. *SRAM lead:* the SRAM taps are chosen and trimmed after the
   sizing, against the registers' new mean, so the lead stays in its
   window. *Hold:* registers under different leaves of one tree drift
   apart by up to the step, which the hold repair after the tree takes up.
   *Stall and run_q enables:* the gates stay where they were in their
   trees, so an enable meets its gate as before, give or take the shift of
   the tree's top padding.

#. **Buffers that drive registers alone, between the root gates and the
   registers, sized to their load.** These run at the full rate. Of the
   147 buf_16 there, the leaves of the register trees are about 90 (the
   rest are the tree builder's delay buffers, row 4); as buf_8 they save
   90 x 16.7 uW x 0.49 = 0.74 mW and 90 x 8.4 fF x 0.166 = 0.13 mW, about
   0.9 mW. Effects as in row 1.

#. **The tree builder's dummy loads left out** (``-dont_use_dummy_load``).
   751 cells take 0.346 mW of their own, and their inputs load the tree.
   The estimate of section 3 read 0.5 mW less for the same tree without
   them. The tree builder hangs them to even out the loads of a level, so
   leaving them out moves some leaves by a few picoseconds; the later
   balancing, taps and repair see the tree as it is. No effect on the
   enables.

#. **Delay chains of the tree builder moved below the leaf gates.** 150
   buf_16 delay buffers run at the full rate (3.355 mW): 26 in the
   free-running tree, 58 between root gates and registers, 66 between root
   gates and leaf gates. Where a chain feeds one leaf gate alone, it can
   follow the gate instead: the registers get the same delay, but the
   chain toggles only when the gate is open (7.8% of cycles on average),
   which saves about 92% of the chain's power. On full-8's tree 14 such
   buffers stand above 9 gates: 14 x 22 uW x 0.92 = 0.28 mW. The other
   chains feed branch points of several gates. *Enables:* those 9 gates see
   the clock up to 0.4 ns earlier, so their enables, from stall_q and
   run_q, have that much less time; the repair after the tree judges those
   paths as they are. *Insertion, matching, lead, hold:* unchanged, since
   the registers' delay is kept.

#. **Trunk buffers between the root gates and the leaf gates, sized.** 118
   buf_16 outside the delay chains take about 2 mW at the full rate, but
   they drive 7.5 pF of long wire. Smaller ones would slow every gated tree
   by several stages, so the insertion (2.526 ns in full-8, against a limit
   of 2.7 ns) would not hold. Not pursued.

#. **The free-running tree.** 23 buf_16 for 18 registers take 0.516 mW,
   77.6% of their arrival padding. Sized leaves (row 2) and the six delay
   buffers already stripped at its top leave about 0.1 mW to recover.

#. **lite_clk and the SRAM taps.** 0.298 and 0.109 mW; sizing lite_clk's
   leaves saves under 0.1 mW. The taps are already small cells.

#. **Leaf gates merged.** The 230 slgcp_1 take 0.600 mW at their own
   rates; gates that share an enable could be merged in the RTL, which
   would save a fraction of that and needs a reviewed RTL change. Not
   pursued.

Rows 1 to 4 add up to 4.9 to 6.7 mW by this arithmetic, against the
4.76 mW that the target asks for. Trunk sizing (row 5) is left, as the
insertion limit binds it. Section 5 gives what the trials measured for
each.

3. Estimate after the tree
==========================

A trial is judged after the clock tree stage, before routing, by ``make
clock-power-estimate``: ``scripts/clock_power.tcl`` on the tree stage's
database, with wires estimated from placement, at the typical corner. The
workload's activity is carried onto a tree that the workload never ran on:
``runs/full8_enables.tsv`` (written by ``make clock-enables`` from full-8's
sign-off activity; ``scripts/clock_enables.py``) gives each clock gate's
enable probability in the workload, and the estimate propagates it down
every tree, with the port at the full rate. Data pins are left still, since
only the clock group is read.

Calibration on full-8's own tree (trial t0 below rebuilt it from full-8's
placement; its tree stage gave the same insertion, slack and hold to the
picosecond as full-8's): the estimate reads 18.807 mW against the
sign-off's 19.039 mW. Of the gap, 0.333 mW is the tree builder's dummy
loads, whose pins the estimate leaves still (0.013 mW against 0.346 mW);
the rest of the group reads 18.794 mW against 18.693 mW, 0.54% high. For a
tree without dummy loads the routed figure is therefore taken as 0.9946
times the estimate, and the target of 14.279 mW (25% below 19.039 mW)
becomes an estimate of at most 14.357 mW. With dummy loads, 0.333 mW is
added first.

In the previous session's trials (t1 to t18) the estimate propagated
full-8's own sign-off activity file, which read 19.140 mW on full-8's tree
(factor 0.9947, target at most 14.355 mW). That file was lost with the
machine, so this session's trials use the enables alone; both estimates
are listed in their own units.

4. Trials
=========

Each trial rebuilt the clock tree stage on full-8's placement (the same
placed database, rebuilt from 9433c19 in this session; its placed slack,
+0.330 ns, is full-8's) on four threads, followed by the estimate of
section 3. The insertion is that of the core_clk registers at the slow
corner after the tree's balancing (mean, earliest, latest), the slack that
after the repair of the tree stage. Estimates marked (a) are in the units
of the previous session's estimate (section 3). The sizing steps are in
``flow/cts_skew.tcl`` (the previous session's variants t10 to t20 are not
kept). Route only when the estimate is at most 14.357 mW (14.355 mW in
units (a)), setup at least +0.405 ns, hold at least +0.048 ns, and no
register later than full-8's tree stage left it by much (2.567 ns).

.. list-table:: Table 5. Tree trials on full-8's placement
   :header-rows: 1

   * - Trial
     - Settings
     - Estimate (mW)
     - Insertion, slow (ns)
     - Setup (ns)
     - Hold (ns)
     - Verdict
   * - t1
     - buffer list buf_4 buf_8, root buf_8, sink-cluster buf_4, no dummy loads
     - 12.244 (a)
     - 3.017 / 2.095 / 3.390
     - +0.369
     - +0.048
     - insertion over 2.7 ns
   * - t2
     - buffer list buf_2 buf_4
     - not measured
     - 4.335 / 3.252 / 5.018
     - +0.172
     - 
     - insertion over 2.7 ns
   * - t3
     - buffer list buf_2 buf_4 buf_8
     - 12.610 (a)
     - 2.694 / 1.799 / 3.035
     - +0.365
     - +0.050
     - latest register over 2.7 ns; setup below +0.405
   * - t4
     - buffer list buf_8 buf_16, sink-cluster buf_8
     - 17.650 (a)
     - 2.521 / 1.640 / 2.837
     - +0.347
     - 
     - misses the power target
   * - t5
     - buffer list buf_4 buf_8 buf_16
     - 18.616 (a)
     - 2.332 / 1.543 / 2.551
     - +0.371
     - +0.050
     - the tree builder keeps buf_16; misses the power target
   * - t6
     - full-8's settings, no dummy loads
     - 18.616 (a)
     - 2.332 / 1.543 / 2.551
     - +0.371
     - +0.050
     - 2.7% below full-8's tree; setup below +0.405
   * - t7
     - buffer list buf_16, sink-cluster buf_4
     - 17.280 (a)
     - 2.844 / 1.910 / 3.168
     - +0.324
     - 
     - insertion over 2.7 ns
   * - t8
     - t3 with a cluster diameter of 100 um
     - 12.434 (a)
     - 2.700 / 1.799 / 3.035
     - +0.392
     - 
     - latest register over 2.7 ns
   * - t9
     - t3 with the tree builder's own cluster sizes
     - 12.746 (a)
     - 2.700 / 1.799 / 3.035
     - +0.392
     - 
     - latest register over 2.7 ns
   * - t10
     - post-tree sizing of every buffer to a slew of 0.20 ns
     - 7.633 (a)
     - 4.495 / 3.233 / 5.034
     - -0.174
     - 
     - insertion over 2.7 ns
   * - t11
     - post-tree sizing, slew 0.25 ns, step 0.005 ns a stage
     - 13.086 (a)
     - 3.222 / - / 4.206
     - -0.036
     - 
     - insertion over 2.7 ns
   * - t12
     - as t11, step 0.015 ns
     - 10.949 (a)
     - 3.973 mean
     - +0.128
     - 
     - insertion over 2.7 ns
   * - t13
     - as t11, slew 0.15 ns, delay judged one stage down
     - 14.068 (a)
     - 2.743 / 1.890 / 3.393
     - +0.254
     - 
     - insertion over 2.7 ns
   * - t14
     - as t13, slew 0.20 ns, step 0.010 ns
     - 12.831 (a)
     - 2.948 mean
     - +0.181
     - 
     - insertion over 2.7 ns
   * - t15
     - as t13, line buffer tree sizes only its leaves, step 0.010 ns
     - 13.664 (a)
     - 2.525 / 1.746 / 3.034
     - +0.213
     - 
     - latest register over 2.7 ns
   * - t16
     - as t15, slew 0.20 ns, step 0.020 ns
     - 12.078 (a)
     - 2.626 / - / 3.030
     - +0.172
     - 
     - latest register over 2.7 ns
   * - t17
     - per-tree steps up to 0.020 ns, stale timer figures
     - 15.445 (a)
     - 2.341 / 1.561 / 2.662
     - +0.341
     - +0.050
     - misses the power target
   * - t18
     - as t17, slew 0.20 ns, steps up to 0.040 ns
     - 11.402 (a)
     - 3.146 / - / 3.729
     - -0.280
     - 
     - insertion over 2.7 ns
   * - t19, t20
     - as t17 and t18 with a fresh estimate at each size
     - not reached
     - not reached
     - 
     - 
     - cut off when the machine was shut down
   * - t0
     - full-8's settings, four threads
     - 18.807
     - 2.356 / 1.543 / 2.567
     - +0.405
     - +0.048
     - equal to full-8's tree stage; calibration
   * - t21
     - height 1 sized (slew 0.15 ns, step 0.02 ns), no dummy loads
     - 14.703
     - 2.356 / 1.547 / 3.028
     - +0.355
     - +0.050
     - a buf_2 on a 700 um register net (0.76 ns)
   * - t21d to t21h
     - t21 with figures printed for some buffers
     - not measured
     - 
     - 
     - 
     - debugging runs: the timer's figures stayed unchanged after the swap on a few nets
   * - t22
     - buffer list buf_4 buf_8 buf_16, root buf_16, sink buffer cap derate 0.5, no dummy loads
     - 17.280
     - 2.844 / 1.910 / 3.168
     - +0.324
     - +0.050
     - insertion over 2.7 ns
   * - t23
     - t21, unchanged timer figures count as a miss
     - 14.721
     - 2.356 / 1.547 / 2.750
     - +0.355
     - +0.050
     - latest register over 2.7 ns; setup below +0.405
   * - t24
     - t23 with a step of 0.05 ns outside the line buffer's tree
     - 14.020
     - 2.334 / 1.547 / 2.750
     - +0.385
     - +0.050
     - latest register over 2.7 ns
   * - t25
     - t24 with height 2
     - 13.297
     - 2.330 / 1.547 / 2.750
     - +0.385
     - +0.050
     - latest register over 2.7 ns
   * - t26
     - t24 with delay chains below their leaf gates
     - 13.815
     - 2.336 / 1.547 / 2.754
     - +0.399
     - +0.050
     - latest register over 2.7 ns
   * - t27
     - no dummy loads, delay chains below their leaf gates, no sizing
     - 18.421
     - 2.361 / 1.543 / 2.755
     - +0.367
     - +0.050
     - a moved chain left far from its gate
   * - t28
     - t26 with the size check and a repair aim of 0.45 ns
     - none
     - 
     - 
     - 
     - two runs wrote one folder; discarded
   * - t29
     - t25 with chains, size check of four rounds, repair aim 0.45 ns
     - 13.654
     - 2.324 / 1.547 / 2.754
     - +0.448
     - +0.050
     - a moved chain left far from its gate
   * - t30
     - t26 with chains beside their gates, size check, repair aim 0.45 ns
     - 13.957
     - 2.330 / 1.547 / 2.750
     - +0.399
     - +0.050
     - the 700 um register net again
   * - t31
     - t30 without the chain move
     - 14.173
     - 2.331 / 1.547 / 2.750
     - +0.399
     - +0.050
     - the 700 um register net again
   * - t32
     - t30 sizing only buffers whose loads span at most 120 um
     - 15.168
     - 2.328 / 1.543 / 2.539
     - +0.449
     - +0.050
     - misses the power target
   * - t33
     - t32 with height 2
     - 14.951
     - 2.349 / 1.543 / 2.578
     - +0.436
     - +0.050
     - misses the power target
   * - t34
     - t30 with a span of at most 300 um
     - 14.141
     - 2.329 / 1.547 / 2.530
     - +0.399
     - +0.050
     - setup below +0.405
   * - t35
     - t34 with height 2
     - 13.881
     - 2.320 / 1.547 / 2.510
     - +0.448
     - +0.050
     - meets the target and the timing after the tree
   * - t36
     - this commit's settings (t35 with a size check of up to 16 rounds), from ``flow/config.mk``
     - 13.885
     - 2.320 / 1.547 / 2.510
     - +0.448
     - +0.050
     - meets both; routed in the release run

Three kinds of attempt missed before the last one met the target: the tree
builder's own buffer lists (t1 to t9, t22), which either kept buf_16 or
made the insertion too long; sizing every level after the tree (t10 to
t18), which slowed the trunks; and sizing by height with a timer that,
right after a swap, misjudged a few long nets (t21 to t31). The size
check and the 300 um span (t32 to t36) cured the last.

5. The chosen tree
==================

Table 6 compares trial t36 (commit ee4be7a's settings) with full-8's own
tree (t0), both by the estimate of section 3.

.. list-table:: Table 6. Estimated clock power by segment, full-8's tree and t36
   :header-rows: 1

   * - Segment
     - Cells, t0
     - mW, t0
     - Cells, t36
     - mW, t36
     - Cells in t36
   * - Above the root gates
     - 1
     - 0.035
     - 1
     - 0.036
     - buf_16 1
   * - Root gates
     - 7
     - 0.032
     - 7
     - 0.032
     - slgcp_1 7
   * - Root gate to leaf gate
     - 184
     - 4.670
     - 172
     - 4.371
     - buf_16 144, buf_4 16, buf_1 12
   * - Root gate to registers
     - 149
     - 3.530
     - 149
     - 2.569
     - buf_16 78, buf_8 35, buf_2 33, buf_4 3
   * - Leaf gates
     - 230
     - 0.602
     - 230
     - 0.596
     - slgcp_1 230
   * - Below the leaf gates
     - 3,169
     - 8.995
     - 3,183
     - 5.424
     - buf_8 2,287, buf_2 399, buf_16 301, buf_4 196
   * - Free-running tree
     - 23
     - 0.518
     - 22
     - 0.457
     - buf_16 19, buf_4 2, buf_8 1
   * - SRAM taps
     - 14
     - 0.110
     - 14
     - 0.110
     - buf_8 8, buf_4 6
   * - lite_clk tree
     - 97
     - 0.302
     - 97
     - 0.289
     - buf_16 24, buf_2 33, buf_8 17, slgcp_1 18, buf_4 4, buf_1 1
   * - Dummy loads
     - 751
     - 0.013
     - 0
     - 0
     - 
   * - All
     - 4,625
     - 18.807
     - 3,875
     - 13.885
     - 

The estimate falls by 4.922 mW, 26.2%; with the calibration of section 3
the routed figure would be 0.9946 x 13.885 = 13.810 mW, 27.5% below
full-8's 19.039 mW. By recovery (section 2):

* rows 1 and 2, the sizing: below the leaf gates 8.995 to 5.424 mW and
  between root gates and registers 3.530 to 2.569 mW; 3,044 buffers of
  height 1 or 2 whose loads span at most 300 um were sized (2,297 buf_8,
  465 buf_2, 204 buf_4, 78 left at buf_16);
* row 3, the dummy loads: 751 cells fewer; t6 measured 2.7% of the tree
  for them alone;
* row 4, the chains: 14 delay buffers moved below 9 leaf gates; t30
  against t31 measured 0.216 mW;
* the trunk between root gates and leaf gates lost 0.30 mW and 12 cells,
  most of it the moved chains.

Effects measured on t36 after the tree stage, against t0:

* insertion at the slow corner: mean 2.320 ns (2.356), latest register
  2.510 ns (2.567), earliest 1.547 ns (1.543); the register spread is
  0.963 ns (1.024);
* matching: lite_clk's registers average 2.259 ns, 0.061 ns before
  core_clk's (t0: 2.291 ns, 0.065 ns);
* SRAM lead: 0.767 to 0.811 ns (t0: 0.794 to 0.832 ns);
* hold: +0.050 ns after the repair (+0.048 ns);
* the enables: the worst setup slack into a clock gate's enable is
  +0.448 ns (u_framestore.g_bad_count[1].u_gate, +0.407 ns in t0), and
  into stall_q +0.524 ns (+0.493 ns); the worst hold slack into an enable
  is +0.377 ns (u_csr.u_base_gate, +0.396 ns).

These are figures after the tree stage, on placement estimates. The
routed and signed-off figures are in section 6.

6. Release run
==============

The release run of commit ee4be7a (``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder)
started at 08:04 on 2026-12-23 (run full-9). It ended SIGNOFF PASS and
own-verdict PASS with clock_power_mw 13.752 mW (27.8% below full-8's
19.039 mW) and power_mw 41.398 mW (46.801 mW), 0.058 mW under the
estimate's routed equivalent. Its split by segment (``make clock-power``)
is not yet run; the record is Ninth full pass.
