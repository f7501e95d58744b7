.. ============================================================================
.. full1.rst  First full pass to GDS and sign-off
.. ============================================================================

=====================================
First full pass
=====================================

1. Run
======

Run full-1 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone with an empty build folder. The flow stages ran at commit 8446b4d,
whose RTL is the frozen one, with the global-route hook of 6fa0993; the
sign-off run and the own checks ran at daf5f8d, which changes only the
sign-off configuration, the check-clocks target and the scan shift script.
Every stage ran on eight threads. Section 9 of this record lists what the
run changed on its way.

Table 1 gives the main figures at each stage.

.. list-table:: Table 1. Stage figures of full-1
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Other
   * - placement (ideal clocks)
     - +0.380
     - 0
     - -0.306
     - core 2438.40 x 1629.18 um, 51.9%
   * - clock tree, repaired
     - -0.143
     - -0.3
     - +0.050
     - insertion mean 2.197 (core_clk), 2.220 ns (lite_clk)
   * - global route
     - see section 3
     -
     -
     - overflow 0, 784 hold buffers (478 more after the tree)
   * - detailed route
     -
     -
     -
     - 0 violations after 8 iterations, 50 min
   * - flow's final timing, one corner a session
     - -0.452
     - -1.5
     - -0.012 (fast)
     - core_clk insertion mean 2.019 ns (slow)
   * - sign-off, func, slow and fast
     - -1.159
     - -24.55
     - -0.015 (fast)
     - DRC and LVS clean

2. Clock tree
=============

The tree took 215 s. The tool's lines::

    cts: u_stall.stall_q$_SDFF_PN0_ clocked from delaynet_76_core_clk, 104 um away, gates at 1.515 ns
    cts: u_linebuf.g_sram\[0\].u_sram.u_mem leads its registers by 0.773 ns
    ...
    cts: u_linebuf.g_sram\[7\].u_sram.u_mem leads its registers by 0.787 ns
    cts: mean insertion core_clk 2.197 ns, lite_clk 2.186 ns
    4_3_repaired: setup WNS -0.143 ns, TNS -0.3 ns, hold WNS 0.050 ns

The worst setup path after the tree runs from the rst_n port to the clock
gates of the frame-store shadow registers. The AXI4 master now takes the
port reset directly (DR-13), and the gates see the clock at 1.52 ns, 0.68 ns
ahead of the registers, so the path has 3.1 ns after the 4.35 ns input
budget. Repair after global route closed it.

A trial (dev2) that moved every clock gate beside the clock root before the
tree gave the same mean insertion (2.19 ns) and a lower maximum (2.46 ns),
but the tree builder then balanced the gates with 5 to 11 delay buffers
above them, so the ungated part of the tree did not shrink. Gates still sit
5 to 12 buffer levels below the root, with 9 to 15 levels to the registers.

3. Global route
===============

Global route ended with no overflow. Metal4 carried 5.6% of its capacity and
Metal2 and Metal3 35 to 39%::

    Metal2          605410        211713           34.97%             0 /  0 /  0
    Metal3          811250        319345           39.36%             0 /  0 /  0
    Metal4          663671         37067            5.59%             0 /  0 /  0
    Metal5          822293        101044           12.29%             0 /  0 /  0

Antenna repair placed 356 jumpers and 120 diodes. The figures that the hook
printed after it (setup -0.674 ns, hold -1.030 ns at an SRAM input, with
1.415 ns through an SRAM clock buffer) did not hold: the same database,
routed again in a session of its own, gave that SRAM path +0.158 ns at the
fast corner with 0.114 ns through the buffer. The estimate after jumpers and
diodes is stale, and the hook now skips its figures when the estimate fails.

Two global-route trials on the clock-tree database of cts-1, judged by
overflow after 30 iterations, kept the layer adjustments as they are:

* 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5: overflow grew at every
  report;
* 0.4, 0.25, 0.15 and 0.10: 427 congested gcells after 20 iterations and
  898 overflowed edges at the end, at the mouths of the SRAM channels;
* 0.6 and 0.45 on Metal2 and Metal3 outside the channels, 0.2 and 0.1
  inside them (on full-1's database): 15,215 congested gcells at the end.

4. Detailed route
=================

Detailed routing cleared 43,203 violations after its first iteration, then
20,000, 18,104, 796, 147, 42, 4 and 0, in 50 minutes. Three rounds of
antenna repair on the routed wires (111, 10 and 3 violations; 187, 27 and 6
diodes) each took another 9 to 12 minutes of routing, and the route check
ended with none::

    route_check: 0 violations after detailed route
    [INFO ANT-0002] Found 0 net violations.

The whole route stage took 7,952 s. Fill cells then took the free sites
(115,275 instances, no decap).

.. figure:: full1_route.png

   Figure 1. Routed layout of full-1 (SRAM pairs in the corners, fill in
   green).

5. Sign-off
===========

The sign-off run took 97 minutes, most of it in DRC (5,810 s). Its last
lines::

    PASS  drc          3 of 3 items passed, 5810 s
    PASS  lvs          10 of 10 items passed, 1608 s
    SIGNOFF FAIL sandspit_yc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage (99.46% of lines,
98.31% of branches), mutants (28 of 30 and 20 of 20), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
ir (0.10% on VDD, 0.08% on VSS), drc (862 rules, no marker; density not
checked, the SRAMs black boxes), lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. The run wrote ``runs/signoff.csv``.

Table 3 gives the slack of each mode at each corner.

.. list-table:: Table 3. Sign-off slack of full-1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, capture
     - slow
     - -1.159
     - -24.55 (104 endpoints)
     - +0.083
     - 0
   * - func, capture
     - typical
     - +1.856
     - 0
     - +0.034
     - 0
   * - func, capture
     - fast
     - +2.628
     - 0
     - -0.015
     - -0.017 (2 endpoints)
   * - shift
     - slow
     - +13.783
     - 0
     - +0.083
     - 0
   * - shift
     - typical
     - +16.154
     - 0
     - +0.034
     - 0
   * - shift
     - fast
     - +17.500
     - 0
     - -0.015
     - -0.017 (2 endpoints)

The worst setup path of func and capture at the slow corner, with max RC::

    11  192.1050    1.2106    1.1583    3.1668 ^ u_linebuf.g_channel[3].offset_hot_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     5  159.6316    0.5141    0.8477    4.0145 ^ place30437/X (sg13g2_buf_2)
     8  132.6586    0.8408    0.8539    4.8685 ^ place30436/X (sg13g2_buf_1)
     1  280.7846    2.5948    2.0006    8.6737 v _40794_/Y (sg13g2_nand2_1)
     1   19.9285    0.8135    1.1999    9.8736 ^ _40804_/Y (sg13g2_a221oi_1)
                                         -1.1590   slack (VIOLATED)

The two hold misses are scan_in[3] to ``u_blend.chroma_history[292]`` (SCD)
and ``u_comb2d.g_bank[0].g_line[1].delay_line[9]`` to
``u_framestore.g_queue[3].data_q[17]``. Electrical misses: slew up to
4.875 ns on 127 pins (limit 2.507 ns) and capacitance up to 380 fF on 13
pins at the slow corner, and fanout 32 on the 36 root buffers of gated
clock trees in every corner.

6. Own checks
=============

Table 2 gives each own check on full-1's routed database, as the
``make signoff`` target ran it at daf5f8d.

.. list-table:: Table 2. Own checks of full-1
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - reset-xcheck
     - pass
     - no control output unknown from cycle 6 to 1952 (RTL, Icarus)
   * - scan-shift
     - pass
     - chains 0 to 6 of 1,663 to 1,664 flops and chain 7 of 122 shift back
       after exactly their length; 85 boundary flops capture
   * - check-floorplan
     - fail, in the check
     - every floorplan item passes, and 51.9% starting utilization; chain 7
       was traced to no port because the script stopped 16 cells up the
       lite_clk tree. With the deeper trace (cae7aee) it passes on the same
       database.
   * - check-clocks, slow
     - fail
     - core_clk mean 2.019 ns (1.710 to 2.311), lite_clk 2.200 ns (2.163 to
       2.284), 0.180 ns apart against 0.10; spread 0.601 and 0.121 ns; SRAM
       leads 0.668 to 0.794 ns; stall_q at 1.393 ns
   * - check-clocks, fast
     - pass
     - core_clk mean 0.932 ns, lite_clk 0.940 ns; SRAM leads 0.250 to
       0.353 ns
   * - gated-share
     - pass
     - 11,358 of 11,769 flops behind a clock gate, 96.51%, by structure
   * - power-ratio
     - fail
     - idle 18.78 mW of standard cells (19.29 mW with SRAMs), workload
       44.47 mW (51.33 mW), 42.2% against 15%

The target's own verdict::

    FAIL     check-floorplan
    PENDING  check-clocks
    PENDING  power-ratio
    FAIL     signoff run (exit 1)
    own-verdict: FAIL

The sign-off run read the pending list at its start, before the list was
written, so it ended FAIL rather than OPEN. A run of slack and electrical
alone on the same layout at daf5f8d, with the list, gave::

    OPEN  electrical   4 of 28 items passed, 274 s
    OPEN  slack        40 of 45 items passed, 277 s

The check-floorplan failure is the script's own, as Table 2 says.

Each planted fault was caught: an SRAM clocked from the latest register net
("clock -0.149 ns ahead"), every clock gate bypassed ("0 of 11769 flops"),
the workload's report given as the idle one, a cut and a short scan chain
with a tied port register, a blend flag bank without reset, and a turned
SRAM.

The idle run leaves the gates shut, and still the flops took 7.57 mW and the
clock tree 9.55 mW. By instance, the 1,480 read-buffer flops took 3.18 mW
and the 1,280 input-buffer flops 2.28 mW: their clock pins have no activity,
but their D pins follow the composite port register and the read-data
register at up to 49 MHz::

    set "::so::activity(u_input.g_entry\[5\].entry_q\[3\]\$_DFF_P_.CLK)" {0 0}
    set "::so::activity(u_input.g_entry\[5\].entry_q\[3\]\$_DFF_P_.D)" {4.929e+07 0.270621}

7. Diagnosis and next fixes
===========================

* Setup at the slow corner. The worst path runs from a window select
  (``offset_hot_q``, fanout 11, 192 fF) through five buf_1 and buf_2 stages
  to a nand2_1 that drives 281 fF with a 2.6 ns slew, 2.0 ns of delay on
  one cell::

      11  192.1050    1.2106    1.1583    3.1668 ^ u_linebuf.g_channel[3].offset_hot_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1  280.7846    2.5948    2.0006    8.6737 v _40794_/Y (sg13g2_nand2_1)
                                         -1.1590   slack (VIOLATED)

  The flow repairs nothing after routing, and the sign-off corner adds 12%
  of capacitance. Next: a scripted ECO stage on the routed database, with
  the extracted parasitics of each corner, that runs repair_design and
  repair_timing (setup and hold), legalizes, and reroutes only the touched
  nets. The same stage mends the slew and capacitance misses and the two
  hold misses.
* Fanout 32 on the roots of gated clock trees (``clkbuf_0_*``) against the
  limit of 8. Next: the tree's root buffers must keep the cluster size, or
  split after the tree.
* Idle power, 42% of the workload's. In the idle run the clock tree took
  9.55 mW (18.16 mW in the workload) and flops 7.57 mW: the 1,280 input
  buffer entries and the 1,480 read-buffer entries have stopped clocks, but
  their D pins follow the composite port register and the AXI4 read-data
  register, which load in every cycle. Next, in the RTL (reason: this
  report): load the port data register only for an accepted sample and the
  read-data register only with RVALID. In the tree: clock gates at the
  first levels, built as their own roots so that the tree builder does not
  pad above them, which the dev2 trial showed it does.
* lite_clk against core_clk. The trim was set on placement estimates, and
  routing made core_clk 0.18 ns faster at the slow corner. Next: trim again
  after global route, or set the target with the routing's ratio.
* The global-route hook's figures after the antenna repair are stale.
  Next: report them in a session of their own.

8. Not checked
==============

* The hook's global-route timing after the antenna repair (section 3) is
  not a valid figure, and no fresh-session timing of the whole design at
  that stage was taken.
* The gated-flop share is counted by structure only, not from activity.
* DRC density, which the sign-off deck left out, and the inside of the
  SRAMs, which it read as black boxes.

9. Changes made during the run
==============================

* The global-route hook stopped once on EST-0104, when it estimated
  parasitics after the antenna repair to repair hold a second time. The
  second hold repair was taken out (6fa0993) and the stage was run again.
* The first sign-off run stopped rtl and equiv on a missing reason under
  ``[[inserted]]``, read core_clk and lite_clk as unrelated, and listed 49
  constant outputs and 14 unread inputs that the interface fixes. The
  configuration gained ``related_clocks``, the reason and six ``[[allow]]``
  entries (1e94dca), and the sign-off run was started again on the same
  layout.
* check-clocks stopped after a failing slow corner without running the
  fast one; it now runs both (fa71158).
* The scan shift script stopped at hold delay cells in the chains and at
  clock buffers above the gates; it now traces through both (daf5f8d).
