.. ============================================================================
.. full3.rst  Third full pass: fitted wire parasitics before routing
.. ============================================================================

=====================================
Third full pass
=====================================

1. Run
======

Run full-3 is the first ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder. It takes the RTL of full-2
(6f1779f) through a flow whose repair before routing reads wire parasitics
fitted to the sign-off's extraction (``flow/layer_rc.tcl``), so that
placement, the clock tree and global routing see the routed capacitance.

The run started at 3851e66 and stopped in the clock-tree stage on an
assertion (section 3). It was restarted at 02a8975 with the fix, and the
make reused synthesis, floorplan and placement, whose inputs had not
changed. Three later commits were pulled before the ECO stage began:
75ec4f9 (the ECO's convergence rule), 26b83cb (the ECO's antenna margin)
and 450893d (the ECO's net rename and the scan capture probe). None of them
changes an input of the stages before the ECO, so every stage of the run
is the one that a clean checkout of 450893d builds. Before the ECO's GDS
steps the clone was pulled to 65824a2 for the pending list of section 6; that commit
also brings a new metal fill (4ee8bcb), so the clone kept 450893d's fill
script and Makefile, and the GDS holds 450893d's fill. Before ``make
signoff`` reached its own checks, the clone took the Makefile fix of
section 8.1. The own checks also ran by hand beside the sign-off run, with
the commands of ``make signoff``, so that their figures were read early.

Table 1 gives the main figures at each stage, slow corner, func mode.

.. list-table:: Table 1. Stage figures of full-3
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Other
   * - synthesis
     -
     -
     -
     - 41,418 logic cells, 11,888 flops, 922,065 um^2 of standard cells
       (the RTL of full-2)
   * - placement, ideal clocks
     - -0.25
     - -1.03
     -
     - 10 endpoints, 60% placement density
   * - clock tree, repaired
     - +0.06
     - 0
     - +0.05
     - insertion mean 2.290 (core_clk), 2.362 ns (lite_clk); no slew or
       capacitance miss
   * - global route
     - +0.05
     - 0
     - +0.05
     - overflow 0; 5 slew misses (SRAM inputs at 0.70 ns against 0.60)
   * - detailed route
     -
     -
     -
     - 54,205 violations to 0 in 3,575 s; five antenna rounds
   * - routed, the sign-off's extraction (ECO round 0)
     - -0.484
     - -1.24 (8 endpoints)
     - +0.121 (slow), +0.022 (fast)
     - 24 slew and 22 capacitance misses, no fanout miss
   * - ECO round 1 (not kept)
     - -0.936
     - -4.00 (10 endpoints)
     - +0.137 (slow), +0.043 (fast)
     - 10 slew and 14 capacitance misses
   * - sign-off of the kept database
     - -0.484
     - -1.24 (8 endpoints)
     - +0.121 (slow), +0.051 (typical), +0.022 (fast)
     - 24 slew and 22 capacitance misses (slow), 2 capacitance misses
       (typical)

The placement, clock-tree and global-route rows come from a separate
OpenROAD session in func mode (scan_en at 0) on the stage's database with
the fitted parasitics, since the flow's own reports time the free scan_en
as well. The clock-tree row was read on the database of the trace
session of section 3, which repeated the stage from the same placement
with the fix and printed the same lines as the run. The flow's reports gave setup +0.001 ns after the tree and
+0.046 ns at global route in its own mode, hold +0.050 ns at both.

2. Parasitics before routing
============================

Full-2 repaired before routing with the platform's wire parasitics, which
gave -0.043 ns at global route, and the sign-off then found -1.999 ns on
167 endpoints with slews of up to 4.8 ns. Global routing of full-2's
database with the fitted parasitics, compared net by net with the
sign-off's extraction of its routed database, showed that the fit is close
once the routes are known::

    total capacitance: global route 1,225,023 fF, extracted 1,153,982 fF (ratio 0.94)
    6,066 nets of more than 50 fF: extracted over estimated, median 1.04, 90th percentile 1.20, 99th 1.30

So the gap of full-2 came from the repair's wire model, not from routes
that the router lengthened. With the fit in every stage before routing,
full-3's routed database misses setup by 0.484 ns on 8 endpoints, where
full-2 missed by 1.999 ns on 167. The largest differences are the
line-buffer word registers in the pair channels (200 fF estimated, 344 fF
extracted), whose routes leave the channel at its mouth.

3. Clock tree
=============

The first start stopped in the clock-tree stage::

    cts: 98 buffers split clock nets to eight loads at most
    .../stl_vector.h:1130: ... Assertion '__n < this->size()' failed.

A trace of the script placed the stop in the removal of unloaded clock
buffers: a dummy load that the tree builder hung on a buffer came later in
the same pass than that buffer, which had already destroyed it, and
reading the destroyed instance stopped OpenROAD. With the fitted
parasitics the tree builder's instances come in another order than in
full-2, which had passed by chance. The pass now skips destroyed instances
by handle (02a8975). The tool's lines of the kept tree::

    cts: 7 root gates beside the port on clock_root, 15 buffers above them removed
    cts: 7 delay buffers stripped from the top of the free-running tree
    cts: 17 delay buffers at the tops of the trees
    cts: u_stall.stall_q$_SDFF_PN0_ clocked from delaynet_172_core_clk, 379 um away, gates at 1.547 ns
    cts: mean insertion core_clk 2.279 ns, lite_clk 2.234 ns
    4_3_repaired: core_clk insertion mean 2.290, min 1.493, max 2.506 ns, skew 1.013 ns over 11774 pins
    4_3_repaired: lite_clk insertion mean 2.362, min 2.333, max 2.390 ns, skew 0.057 ns over 122 pins

The SRAMs lead their registers by 0.764 to 0.820 ns at placement
estimates.

4. Routing
==========

Global routing ended with no overflow after 52 s. Its use of the layers::

    Metal2          605410        229731           37.95%             0 /  0 /  0
    Metal3          865226        341176           39.43%             0 /  0 /  0
    Metal4          663671         54807            8.26%             0 /  0 /  0
    Metal5          877337        107996           12.31%             0 /  0 /  0

Detailed routing took 54,205 violations to 0 in 3,575 s on eight threads.
The antenna repair then found 182 nets over the ratio and took five rounds
(320, 43, 8, 1 and 1 diodes), each of which rerouted the design, so the
route stage took 8,577 s in all. Global routing's repair inserts diodes
with a 20% margin and left no violation; the detailed routes are longer on
the upper layers, which the margin did not cover.

A trial on the same clock-tree database (not carried into the run) gave
the repair before routing a slew margin of 30% and a capacitance margin
of 20% (SLEW_MARGIN and CAP_MARGIN). Global route then had no slew miss,
but setup was -0.07 ns on 10 endpoints (TNS -0.38 ns), against +0.05 ns
without the margins, so its effect after routing is not known.

5. ECO stage
============

The ECO stage ran two rounds on eight threads. Round 0 renamed the two
nets that shared a buffer's name (section 9) and measured the routed
database on the sign-off's extraction. Round 1 repaired it. Each line gives
slow setup WNS (TNS, endpoints), hold at slow and fast, and the slew,
capacitance and fanout counts::

    eco extracted        slow setup -0.484 (-1.238, 8)   hold 0.121  fast hold 0.022  slew 24  cap 22  fanout 0
    eco: 0 lite_clk chain buffers removed, lite_clk 0.059 ns after core_clk
    eco repair_design    slow setup -0.484 (-1.153, 7)   hold 0.121  fast hold 0.022  slew 9   cap 18
    eco repair_setup     slow setup  0.054 (0.000, 0)    hold 0.121  fast hold 0.022  slew 9   cap 18
    eco repair_hold      slow setup  0.054 (0.000, 0)    hold 0.136  fast hold 0.050  slew 9   cap 18
    eco: wires of 381 touched nets removed
    eco detailed_route   1579 s; antennas 2895 s in all (17 nets, then 1, three routes)
    eco extracted        slow setup -0.936 (-3.999, 10)  hold 0.137  fast hold 0.043  slew 10  cap 14
    eco round 1: not converged, setup miss grew from 1.238 to 3.999

Under the rule of total negative slack the round still did not converge,
so the stage kept round 0, and ``make signoff`` judged the routed database
with its names mended. The lite_clk trim found the trees 0.059 ns apart
on the extracted figures and removed no buffer.

Round 1's new worst path starts at a buffer that repair_timing added to
split the loads of a window select::

    2.41  u_linebuf.g_channel[0].g_window[1].offset_hot_q[5]$_DFF_P_/CLK
    3.20  .../Q                     (sdfrbpq_2, 230 fF)
    4.57  fanout37039/X             (sg13g2_buf_1 on 310 fF, slew 1.57 ns, new in round 1)
    6.40  place32032/X              (sg13g2_buf_1 on 240 fF, slew 1.50 ns)
    9.46  _49222_/Y                 (sg13g2_a21oi_1 on 160 fF, slew 2.10 ns)
   11.03  u_linebuf.slot_x2[9]$_DFF_P_/D   (slack -0.94 ns)

repair_timing sized and placed the buffer on placement estimates of its
nets, and routing gave it 310 fF. The same kind of driver, the smallest
buffer on a route that crosses from a pair channel to the shared slot
registers, sets the worst path of round 0 too (section 6). repair_design
left 9 slew and 18 capacitance misses before routing, because it judges a
net by its estimated tree, which is shorter than the route that the
extraction reads: the SRAM inputs at 0.60 to 0.73 ns against their 0.60 ns
limit, and line-buffer word registers on 310 to 350 fF against 300 fF.


6. Sign-off
===========

``make signoff`` ran ``signoff run signoff/sandspit_yc.toml -j 8 --record``
on the ECO stage's database, that is round 0, the routed database with its
names mended. The slack and electrical lines::

    fail setup/func/slow_1p08V_125C: -0.48392 ns (at least 0), u_linebuf.g_channel[0].g_window[0].offset_hot_q[1]$_DFF_P_/Q to u_linebuf.slot_x1[1]$_DFF_P_/D; 8 of 24639 endpoints miss, by 1.238 ns in all
    fail setup/capture/slow_1p08V_125C: -0.48392 ns, the same path and endpoints
    fail slew/func/slow_1p08V_125C: 24 pins over; worst _51810_/A2 2.756 ns (at most 2.507), ANTENNA_30/A 2.756 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst _53391_/Y 349.9 fF (at most 300), u_linebuf.g_channel[0].g_line[3].g_parity[1].word_q[26]$_DFF_P_/Q 342 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 2 pins over; worst _53391_/Y 315.9 fF (at most 300)

Both are OPEN under the pending rows of 65824a2, which were written from
the ECO's round 0 before the run: its extraction gave the same -0.484 ns,
8 endpoints and 1.238 ns in all. Table 2 gives the slack of each mode at
each corner.

.. list-table:: Table 2. Sign-off slack of full-3 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, capture
     - slow
     - -0.484 (8 endpoints, TNS -1.24)
     - +0.121
   * - func, capture
     - typical
     - +1.568
     - +0.051
   * - func, capture
     - fast
     - +2.362
     - +0.022
   * - shift
     - slow, typical, fast
     - +15.277, +17.037, +18.045
     - +0.121, +0.051, +0.022

The whole run took 3,559 s of DRC on eight jobs, with CI and an ECO trial
sharing the machine for part of it. Its last line::

    SIGNOFF OPEN sandspit_yc (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, bench, coverage (99.65% of lines,
98.93% of branches), mutants (93.3% and 90.0%, the four survivors of the
design review, section 2), gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir (0.162%,
1.944 mV), drc (no
marker; density not checked), lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals (die area 4,042,610 um^2). The run was
given ``--record`` and renewed ``runs/signoff.csv``. The clocks check gave
a mean core_clk arrival of 2.176 ns and a lite_clk arrival of 2.232 ns at
the slow corner, 0.184 ns of port skew and 105 ps of clock slew.

7. Power and gating
===================

The workload and idle runs of the bench on the routed netlist, through the
sign-off's power check (typical corner, extracted parasitics)::

    workload: 48.078 mW in all, 6.840 mW in SRAMs, 41.238 mW in standard cells
    idle:     1.514 mW in all, 0.003 mW in SRAMs, 1.511 mW in standard cells
    power-ratio: PASS, idle standard-cell power is 3.66% of the workload's (at most 15%)
    gated-share: PASS, 11547 of 11888 flops stopped in the workload, 97.13% (at least 90%); 99.80% behind a gate by structure; mean clock rate 13.7% of the port's

Of the workload's power, 19.83 mW is in the clock network, 13.92 mW in
sequential and 7.49 mW in combinational cells. The RTL is full-2's, so the
gating figures are full-2's; the idle power fell from 1.639 to 1.514 mW
with the tree of this run.


8. Own checks
=============

The own checks ran on the ECO stage's database, each with its planted
fault, beside the sign-off run (section 6), with the commands of ``make
signoff``. check-clocks, one corner a session::

    PASS  slow core_clk insertion mean 2.232, min 1.879, max 2.573 ns over 11765 registers (max at most 2.70)
    PASS  slow lite_clk insertion mean 2.298, min 2.275, max 2.323 ns over 122 registers (max at most 2.70)
    PASS  slow core_clk and lite_clk means differ by 0.066 ns (at most 0.10)
    PASS  slow u_linebuf.g_sram\[3\].u_sram.u_mem clock 0.860 ns ahead of its 416 registers (0.50 to 1.10)
    PASS  fast core_clk insertion mean 1.029, min 0.856, max 1.211 ns over 11765 registers (max at most 2.70)
    PASS  fast core_clk and lite_clk means differ by 0.048 ns (at most 0.10)

The SRAMs lead their registers by 0.753 to 0.860 ns at the slow corner and
0.314 to 0.388 ns at the fast one. In full-2 the trees ended 0.391 ns apart
with lite_clk at 2.727 ns. Here the tree stage matched them on the fitted
parasitics, and they stayed matched after routing, so the ECO's trim had
nothing to remove.

Table 3 gives every own check.

.. list-table:: Table 3. Own checks of full-3
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - reset-xcheck
     - no control output unknown from cycle 6 to 4334, Y and C known in
       all 1800 results
     - caught
   * - scan-shift (final netlist)
     - 8 chains shift back; 202 of 231 input boundary flops capture both
       values of their port in 12 patterns
     - all four caught
   * - check-floorplan (final database)
     - every check passed (outline, settings, SRAMs, channels, keep-outs,
       A_DOUT loads within 69.6 um, pins, chains, TopMetal2 free, supply
       pins)
     - caught (section 8.1)
   * - check-clocks
     - passed at both corners
     - caught
   * - gated-share
     - 97.13% of 11,888 flops stopped in the workload (at least 90%),
       99.80% behind a gate by structure
     - caught
   * - power-idle, power-ratio
     - idle standard-cell power 3.66% of the workload's (at most 15%)
     - caught
   * - views, read-back
     - views built in 293 s; port slacks of the models within 0.050 ns of
       the block's at both corners, pins on their sides, obstructions and
       antenna data on 360 of 360 timed pins
     - both caught

``make signoff`` then ran the same checks in its own loop and ended::

    PASS     signoff run (exit 0, PASS or OPEN)
    own-verdict: PASS

every own check and its planted fault passing, with the sign-off OPEN
under the pending list.

8.1 The floorplan fault
-----------------------

check-floorplan-fault passed its turned SRAM on the first try::

    check-floorplan-fault: the turned SRAM passed the check

``make signoff`` gives its own checks CHECK_ODB on the command line, which
the fault target's sub-make inherited ahead of the turned database that
the target set in the environment, so the check read the final database.
The fault target now passes the turned database on the sub-make's command
line, and then catches it::

    check_floorplan: 3 checks failed
    check-floorplan-fault: the turned SRAM was caught


9. Names in the netlist
=======================

insert_buffer numbers buffers and nets from one counter, so the tree's
delay buffers and their nets, both called root_delay, left the buffer
root_delay36600 beside a net root_delay36600. Verilator refused the
netlist, and the sign-off's own extraction read a pin of that name that it
could not find::

    [WARNING STA-1652] .../6_final_slow_slow.spef line 3016549, pin root_delay36600:8 not found.

Round 0 of the ECO now renames every net that shares an instance's name
(``eco: 2 nets renamed that shared an instance's name``) and writes the
database as its own, so the final netlist, the sign-off's database and the
views hold unique names. The base variant's database keeps the two.

10. Diagnosis and next fixes
============================

* Setup at the slow corner (-0.484 ns, 8 endpoints) is the window selects
  and the mux outputs that cross from the pair channels to the shared
  slot_x registers, still driven by the smallest cells (sdfrbpq_1 on
  264 fF, buf_1 on 278 fF). The repair before routing fixes slew only to
  the Liberty limit of 2.5 ns. The trial of section 4 with a slew margin
  of 30% and a capacitance margin of 20% removed every slew miss at global
  route; it needs a full run to judge.
* The ECO's own repair sizes on placement estimates of the nets it
  changes, and routing then lengthens them (round 1). Keeping buf_1 out of
  the ECO's repair and larger ECO margins for slew and capacitance are the
  next ECO changes. A trial of both on this database (buf_1 kept out,
  margins of 25%) gave, before routing::

      eco repair_design   slow setup -0.473 (-0.898, 5)  slew 8  cap 0
      eco repair_setup    slow setup  0.054 (0.000, 0)   slew 8  cap 0
      eco: wires of 645 touched nets removed

  It was stopped in its detailed route for the session's time, so its
  routed figures are not known.
* repair_design in the ECO leaves the misses whose estimated tree is
  shorter than the route (9 slew, 18 capacitance). Larger margins in the
  ECO cover them.
* Antenna repair after detailed routing took five rounds. Global
  routing's antenna repair margin of 20% left 182 nets over after detailed
  routing; a larger margin there saves most of the 5,000 s.
* The lite_clk trim is no longer needed: the trees are 0.066 ns apart after
  routing (section 8).

11. Not checked
===============

* Density: the sign-off configuration runs without the kit's density
  rules. The GDS of this run holds the fill of 450893d, whose Metal1 to
  Metal5 stay under the kit's 35% minimum (views-1). The fill of 4ee8bcb
  meets every density rule but TM2.c on full-2's layout (run fill-2), and
  has not run on this layout.
* The parasitics leave out the metal fill, which is in the GDS alone.
* The ECO's round 1 database was judged by the ECO's extraction alone,
  which equalled the sign-off's in full-2 and in round 0 here.
* Hold at the SRAM inputs was judged by the sign-off only.

12. Release 1.0
===============

Full-3 is release 1.0. It missed setup at the slow corner by 0.484 ns
(section 6), so release 1.0 was not signed off.
