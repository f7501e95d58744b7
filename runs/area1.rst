.. ============================================================================
.. area1.rst  Area recovery trials at the frozen outline
.. ============================================================================

=====================================
Area recovery
=====================================

1. Cause
========

The outline was set at the RTL freeze from 860,097 um^2 of synthesized
standard cells (51.9%). The changes after the freeze brought release 1.2
(run full-6) to 922,065 um^2, which the floorplan check measures as 53.4% of
the frozen core (specification section 10). These trials recover that area
at its cause, with the function, the outline, the pins and the limits
unchanged, and are judged by synthesis and placement alone.

The area report is ``make area-report AREA_REFS="8446b4d c1842b2"``: it
synthesizes the RTL at the freeze (8446b4d), that of release 1.2 (c1842b2)
and the checkout's with the flow's own settings, once flat as the flow runs
(``scripts/area_report.py``, which classes the flops by the Yosys type that
synthesis writes into their names) and once with the hierarchy kept for the
unit table, and it counts the coarse operators before mapping
(``scripts/coarse_ops.py``). The lines below come from its report at commit
51a33dc.

2. Where the area is
====================

Table 1 gives the hierarchical synthesis by unit. Flat synthesis is larger,
because ABC buffers a flat netlist more, but the units rank the same.

.. list-table:: Table 1. Standard-cell area by unit, hierarchy kept (um^2)
   :header-rows: 1

   * - Unit
     - Freeze (8446b4d)
     - Release 1.2 (c1842b2)
     - Recovery (51a33dc)
   * - u_linebuf
     - 289,269
     - 302,856
     - 290,002
   * - u_framestore
     - 190,485
     - 192,235
     - 190,578
   * - u_comb2d
     - 148,435
     - 171,106
     - 150,411
   * - u_input
     - 100,065
     - 100,312
     - 100,262
   * - u_blend
     - 53,250
     - 60,581
     - 55,058
   * - u_framecomb
     - 22,549
     - 26,399
     - 23,700
   * - u_csr, u_motion, u_stall, top level, root gates
     - 19,220
     - 19,777
     - 19,782
   * - All
     - 823,272
     - 873,265
     - 829,794

Table 2 gives the flat synthesis, the netlist that the flow places, by cell
class. A flop with a synchronous reset costs a gate ahead of its D pin,
which ABC maps as a NAND and an inverter.

.. list-table:: Table 2. Flat synthesis by cell class (um^2)
   :header-rows: 1

   * - Class
     - Freeze
     - Release 1.2
     - Recovery
   * - Flops without reset or enable
     - 531,039 (10,840)
     - 404,452 (8,256)
     - 542,208 (11,068)
   * - Flops with a synchronous reset
     - 33,557 (685)
     - 165,827 (3,385)
     - 22,437 (458)
   * - Flops with an enable, or both
     - 11,708
     - 11,855
     - 15,187
   * - NAND, NOR, AND, OR
     - 99,318
     - 117,337
     - 97,437
   * - AND-OR and OR-AND gates
     - 81,634
     - 87,666
     - 83,038
   * - Inverters
     - 14,076
     - 28,169
     - 14,092
   * - XOR and XNOR (adders, comparators)
     - 16,751
     - 17,099
     - 17,157
   * - Multiplexers
     - 1,869
     - 2,613
     - 2,032
   * - Clock gates
     - 7,588
     - 7,865
     - 7,865
   * - Buffers (ABC's fanout buffers)
     - 62,297 (7,716)
     - 78,923 (9,886)
     - 60,929 (7,770)
   * - All standard cells
     - 860,097
     - 922,065
     - 862,593

Before mapping, the line buffer holds 8,111 multiplexer bits of the
design's 14,204, in its window and SRAM scheduling, and these did not
change after the freeze. The filter banks' channel selects were 1,615
multiplexer bits in u_comb2d, 514 in u_blend and 257 in u_framecomb.

From these tables the candidates were, largest first:

1. The ABC fanout buffers, 78,923 um^2 in release 1.2's flat synthesis. The
   floorplan stage removes every one of them (``Removed 9886 buffers``), so
   they never reach the layout, but the specification's measure counts
   them. The flow offers no setting that leaves them out of synthesis
   alone, and changing the measure is not a recovery, so they stay.
2. The reset of every filter-bank bit, about 34,000 um^2 (u_comb2d +22,700,
   u_blend +7,300, u_framecomb +3,900, hierarchical): 2,700 more flops with
   a synchronous reset.
3. The per-lane copies of the window selects, about 13,600 um^2 in
   u_linebuf (108 flops and the selects they drive).
4. One copy of the window selects, taken from the fetch stage, instead of
   one per channel: 56 flops, about 2,900 um^2.
5. A fill count instead of a fill bit per bank position: 72 flops, about
   2,500 um^2 with the comparators.
6. Resets whose value nothing reads: the frame-back slot and base of each
   line (120 flops, about 1,100 um^2).

Widths were not examined beyond the filter banks.

3. Trials
=========

Trials area-1 to area-8 ran on copies of the RTL that are not kept, and
area-9 is commit 51a33dc. Each trial was synthesized by the flow and, where
marked, placed with the
flow's placement stage (scan stitching, slow corner, 5% derates, 0.26 ns
uncertainty, ideal clocks) on eight threads in a variant of its own. Release
1.2's placement gives +0.432 ns setup and -0.307 ns hold by the same report.
Hold at placement is before any repair and is negative in every run.

.. list-table:: Table 3. Area trials
   :header-rows: 1

   * - Trial
     - Change
     - Cells (um^2)
     - Placed setup, hold (ns)
     - Worst placed path
   * - area-1
     - Filter banks without reset, a fill bit per position masking the
       channel select
     - 887,031
     - -0.276, -0.327
     - rst_n to run_quiet
   * - area-2
     - area-1, window selects one copy per channel
     - 866,555
     - +0.371, -0.320
     - rst_n to a frame-store line register
   * - area-3
     - area-2, only the sample offset per channel, other selects from the
       fetch stage
     - 867,309
     - not placed
     -
   * - area-4
     - area-2, every window select from the fetch stage
     - 864,259
     - +0.488, -0.298
     - m_axi_awready to writes_open
   * - area-5
     - area-4, rst_n joins the work terms last
     - 865,845
     - +0.221, -0.320
     - m_axi_awready to writes_open; window path +0.256
   * - area-6
     - area-4, fill counts
     - 863,449
     - not placed
     -
   * - area-7
     - area-2, flag banks of u_blend reset again, frame-back slot and base
       without reset
     - 867,379
     - not placed
     -
   * - area-8
     - area-2, fill counts, frame-back slot and base without reset
     - 863,265
     - -0.150, -0.328
     - rst_n to run_quiet; m_axi_awready to writes_open -0.014
   * - area-9
     - area-8, rst_n joins the work terms last, writes_open selects its
       neighbours with pop
     - 862,593
     - +0.564, -0.350
     - m_axi_wready to writes_open

Sharing the window selects (area-4, area-5) takes one register to all four
corners, and the window paths fell from about +1.7 ns to between +0.26 and
+0.73 ns, so it was dropped. Changes of a few flops move the flat synthesis
by up to 2,000 um^2 either way (area-3 against area-2, area-7 against
area-2), because ABC maps and buffers the whole netlist anew. Only the
recoveries of Table 3 that remove whole registers gave a gain larger than
that.

The placed figure moves between trials mostly on paths that no trial
changed: the half-cycle rst_n input to run_q (area-1, area-8), its fan-out
to the frame store (area-2) and the AXI4 ready inputs to the count of open
writes (area-4, area-5). Table 4 gives the worst placed slack of each
unit's registers.

.. list-table:: Table 4. Worst placed setup slack by unit (ns)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - area-2
     - area-8
     - area-9
   * - u_linebuf
     - +1.290
     - +1.278
     - +0.828
     - +1.291
   * - u_framestore
     - +0.432
     - +0.371
     - -0.014
     - +0.564
   * - u_comb2d
     - +0.619
     - +1.183
     - +1.397
     - +0.848
   * - u_blend
     - +1.072
     - +0.962
     - +0.901
     - +1.401
   * - u_framecomb
     - +0.630
     - +3.285
     - +2.281
     - +2.655
   * - window selects (from)
     - +1.918
     - +1.666
     - +1.745
     - +1.635

In area-9 the port rst_n meets the other work terms of run_q in the last
gate, and the count of open writes forms its neighbours from the register
and lets pop, which follows AWREADY and WREADY, only select. A keep holds
each structure through synthesis. The filter banks' own paths gained up to
2.7 ns, because the reset gate ahead of every bank bit is gone.

4. Result
=========

Area-9 is the recovery, commit 51a33dc. Its synthesis gives 862,593 um^2 of
standard cells, 35,757 logic cells (buffers, ties and SRAMs excluded) and
11,840 flops, so the starting utilization at the frozen outline is 51.94%.
The floorplan check of its placement reports::

    PASS  start utilization      51.94% (at most 52.00%)

The check's limit was 56% until this commit. On release 1.2's synthesis
it now fails::

    FAIL  start utilization      53.44% (at most 52.00%)

On the RTL of 51a33dc the sign-off's function checks passed
(``signoff run --only design,bench,coverage,mutants``): bench 16 of 16,
coverage 99.66% of lines and 98.94% of branches, mutants 90.0% and 90.0%.
``make reset-xcheck`` passed, and ``make reset-xcheck-fault`` caught its
seven planted faults (with the one that section 5 adds).

The mutant check drew a fifth survivor: the register-reset term of the new
``unit_work_net`` stuck at 1, so run_q never falls. It changes power and no
output, like the yc_comb2d work-term survivor. Neither can be seen at the
ports by the locked testbench, so the four-state check now requires run_q
to be low 300 cycles after every channel is disabled, and its planted faults
``run_stuck`` and ``comb2d_busy`` are these two mutants.

5. Review
=========

The changes were read against the requirements, the specification and the
interface by a reviewer who had no part in them (design review, DR-26 to
DR-28). A lock-step simulation of c1842b2 against the new RTL, with random
initial values, every BPF_TAPS from 11 to 19, resets of one to three cycles
in mid-traffic and during stalls, lite_rst_n alone and restarts without a
reset, found no output that differs in 90 runs of about 300,000 cycles. An
induction proof on the bank model showed the masked bank equal to the
cleared one at depths 4 to 17. The review found no functional fault. It
found that two of the new masks, on the centre fbv and on the demodulation
sign, could be removed with every bench run still passing.

Bench case ``reset_comb`` now fails with either mask removed. The sign-off
allows twelve bench runs and design.json lists twelve, so ``make
bench-extra`` runs the locked testbench on this case through a
configuration of its own, in ``make ci`` and beside ``make signoff``, and
``make bench-extra-fault`` shows both planted faults caught. Its first
form put the resets in line 2 of a frame and failed on c1842b2 and on the
new RTL alike, on frame comb reads past the end of a short line: those
words were last written by the frame that was being stored when rst_n came,
and the reset cleared them from the writer queue before they reached DRAM
(specification 2.2), while the reference model writes DRAM at once. The
case therefore puts its resets in the last line of a frame. A second form
(``reset_short``) also shortened the frames two after each restart, and
there results left up to 35 samples after their own, over the bench's limit
of 32, in both RTLs. It is kept as a listed miss (``make latency-miss``,
DR-28).

6. Trial route of area-9
========================

With the area and the placed timing met, area-9's placed database went on
through the flow's clock tree, routing, final and ECO stages in the same
build folder (``make eco FLOW_VARIANT=E``, ten threads, beside other work).
It is a trial, not a release: the checkout was not clean, and the stages
after placement did not start from an empty folder.

* Clock tree (279 s): mean insertion core_clk 2.376 ns, lite_clk 2.369 ns
  on placement estimates.
* Global route: no overflow; after its repair, setup +0.262 ns and hold
  +0.046 ns on estimates (release 1.2: +0.077 ns).
* Detailed route (5,215 s for the stage): 0 violations, antenna repair
  after routing on 164, 24 and 3 nets.
* Final stage, extracted, without fill: slow setup +0.547 ns, hold
  +0.107 ns slow and -0.017 ns fast (release 1.2: -0.087 ns and +0.002
  ns).
* ECO with the fill grounded: round 0 +0.249 ns slow setup, -0.005 ns fast
  hold on 3 endpoints, 3 slew misses; round 1 stepped (+0.420 ns, hold
  +0.140 and +0.050 ns, 4 slew and 2 capacitance misses); round 2 met
  (+0.420 ns, +0.140 and +0.050 ns, no slew or capacitance miss).

Every routed path, the window paths among them, has at least the +0.547 ns
of the final stage, so the
select revert did not bring back the misses of runs full-1 and full-3.

The routed layout after the ECO (``scripts/layout_picture.py`` on the ECO
stage's DEF) keeps the SRAM pairs in the corners and the standard cells in
the cross between them.

.. image:: area9_route.png
   :width: 600

The sign-off's timing checks (``signoff run --only
corners,parasitics,slack,clocks,electrical``) on that ECO database, without
the fill, gave the figures of Table 5. Electrical, clocks, corners and
parasitics passed.

.. list-table:: Table 5. Trial area-9 after the ECO, sign-off timing (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, capture
     - slow
     - +0.565
     - +0.122
   * - func, capture
     - typical
     - +1.743
     - +0.084
   * - func, capture
     - fast
     - +2.455
     - -0.009 (1 endpoint)
   * - shift
     - slow, typical, fast
     - +14.665, +16.742, +17.892
     - as func

The hold miss is u_csr.ch_enable[2] (lite_clk) to u_input.enable_q[2]
(core_clk), a crossing that the early lite_clk tree below makes tight. The
ECO judged hold with the fill grounded (+0.050 ns), which the sign-off
leaves out.

``make check-clocks`` on the ECO database failed on the match of the two
trees::

    PASS  slow core_clk insertion mean 2.323, min 2.055, max 2.637 ns over 11717 registers (max at most 2.70)
    PASS  slow lite_clk insertion mean 1.998, min 1.931, max 2.057 ns over 122 registers (max at most 2.70)
    FAIL  slow core_clk and lite_clk means differ by 0.324 ns (at most 0.10)
    FAIL  fast core_clk and lite_clk means differ by 0.213 ns (at most 0.10)

The clock-tree stage matches lite_clk to core_clk with a buffer chain on
placement estimates, and the ECO only removed chain buffers, for a lite_clk
that routing had made late. Here routing made it 0.29 ns early. The ECO now
adds sg13g2_buf_4 stages at the port end while lite_clk is earlier than core_clk
by more than 0.05 ns.

The ECO measures the trees on its own extraction, with the fill drawn as
ground, and there the gap was smaller. The register means of the ECO
database, by the ECO's own procedure, read::

    fill-free extraction (as the sign-off and check-clocks)   lite_clk 2.079  core_clk 2.375 ns
    extraction with the fill grounded (ECO round 2)            lite_clk 2.291  core_clk 2.438 ns

The grounded fill slows lite_clk by 0.21 ns and core_clk by 0.06 ns, so a
match on the ECO's parasitics leaves about 0.15 ns on the fill-free ones.

The ECO stage was run again on the same routed database with the two-sided
match (``make eco FLOW_VARIANT=E ECO_VARIANT=eco2``, 4,553 s). Round 1 added
one buffer (-0.015 ns on the ECO's parasitics) and stepped on two
capacitance misses, and round 2 met: slow setup +0.409 ns, hold +0.138 ns
slow and +0.050 ns fast, with the fill grounded. ``make check-clocks`` still
fails, with the trees 0.198 ns apart at the slow corner and 0.159 ns at the
fast one (core_clk max 2.640 ns). The match must be made on the fill-free
parasitics, or between the two, before release 1.3; that is open. The
sign-off timing of this second ECO database was not run.

7. Not done
===========

The sign-off of the recovered RTL, its own checks and its views belong to
the next full run from an empty build folder (release 1.3). Scan shift,
gate-level simulation, idle power, DRC and LVS were not run on these
trials.
