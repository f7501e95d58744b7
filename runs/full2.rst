.. ============================================================================
.. full2.rst  Second full pass: root clock gates and ECO
.. ============================================================================

=====================================
Second full pass
=====================================

1. Run
======

Run full-2 is the first layout of the RTL after freeze: root clock gates on
run_q, port and read-data registers that load only for data, filter banks
cleared by rst_n, and one copy of the window selects per lane (commit
6f1779f, specification 2.2, 5.6 and 9). The outline is the frozen one,
2438.40 x 1629.18 um of core, now at 53.4% starting utilization.

The run was built in steps on eight threads, each stage restarted from the
previous one's database when only its own inputs changed. Synthesis,
floorplan and placement ran at c3f7db9. Two clock-tree trials followed
(section 2); the third tree, global route and detailed route ran at
ff7302b, and the final report and GDS at the same commit. The sign-off run
took that commit's configuration and judged the routed database before any
repair. The ECO stage of 8002f38 then ran on the same database (section
6). The own checks ran at 6b486a0 on the routed database.

Table 1 gives the main figures at each stage.

.. list-table:: Table 1. Stage figures of full-2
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
   * - clock tree, repaired
     - -0.001
     - 0
     - +0.050
     - insertion mean 2.535 (core_clk), 2.648 ns (lite_clk)
   * - global route
     - -0.043
     - -0.2
     - +0.033
     - overflow 0
   * - detailed route
     -
     -
     -
     - 0 violations after 10 iterations and 4 antenna rounds, 64%
       utilization
   * - flow's final timing (nominal RC)
     - -1.127
     - -9.3
     - -0.208 (slow), -0.132 (fast)
     - core_clk insertion mean 2.303 ns, max 2.630 ns (slow)
   * - sign-off, func, slow and fast, before the ECO
     - -1.999
     - -56.41 (167 endpoints)
     - -0.220 (slow), -0.126 (fast)
     - 115 slew and 21 capacitance misses at the slow corner, no fanout
       miss

2. Clock tree
=============

The tree builder moved each root gate to the middle of its loads and
balanced the gates against the free-running registers with delay buffers
above them. Two trials set the script that follows the tree
(``flow/cts_skew.tcl``):

* cts-2 removed the 12 buffers above the root gates and hung the gates on
  one buf_16 at the port, where the tool had left them. The port buffer
  then drove 0.41 pF of star wiring, each gate took 0.87 ns, and balancing
  the trees toward the latest one chased itself up to 5.3 ns. With a fixed
  target the mean was still 2.96 ns and the maximum 3.21 ns at placement
  estimates, over the 2.7 ns limit.
* cts-3 moved the gates back beside the clk port, with a buf_16 after each
  one that drives the way to its tree, stripped three delay buffers from
  the top of the free-running tree, and delayed each tree at its top
  toward a fixed target.

The tool's lines of the kept tree::

    cts: 98 buffers split clock nets to eight loads at most
    cts: 7 root gates beside the port on clock_root, 12 buffers above them removed
    cts: 3 delay buffers stripped from the top of the free-running tree
    cts: 15 delay buffers at the tops of the trees
    cts: u_stall.stall_q$_SDFF_PN0_ clocked from delaynet_177_core_clk, 415 um away, gates at 1.814 ns
    4_2_skew: core_clk insertion mean 2.535, min 1.748, max 2.751 ns
    4_2_skew: lite_clk insertion mean 2.648, min 2.612, max 2.679 ns

The split removed every fanout miss: the sign-off's electrical check found
none, where full-1 had 36 root buffers with 32 sinks. The SRAMs tap the
line buffer's tree below its root gate and lead their registers by 0.684
to 0.764 ns at placement.

3. Global and detailed route
============================

A first route of the same placement (trial full-2a, with the cts-2 tree)
ended global routing with 59 edges over in the south-east pair channel,
Metal3 and Metal5, at the grid's via stacks::

    Metal3          811250        349493           43.08%             2 /  0 / 22
    Metal5          822293        108874           13.24%             2 /  0 / 36

The RTL after freeze adds 7% of standard cells, and the channels hold the
line-buffer registers. The Metal3 reduction went from 0.10 to 0.05 and the
Metal5 one from 0.05 to 0, and global route then ended with no overflow
after 12 extra iterations.

Detailed routing took 44,541, 28,650, 25,991, 1,410, 277, 128, 115, 86, 36
and 35 violations to 0. Antenna repair placed 362 jumpers and 143 diodes in
four rounds, each of which rerouted the changed nets. The route stage took
6,304 s.

4. Sign-off before the ECO
==========================

The sign-off run judged the routed database before any repair. Its slack
and electrical lines::

    fail setup/func/slow_1p08V_125C: -1.999 ns, u_linebuf.g_channel[0].g_window[0].offset_hot_q[4]$_DFF_P_/Q to u_linebuf.slot_x1[0]$_DFF_P_/D; 167 of 24639 endpoints miss, by 56.41 ns in all
    fail hold/func/fast_1p32V_m40C: -0.1261 ns, u_framecomb.framecomb_centre[5]$_DFF_P_/Q to u_linebuf.g_channel[3].g_window[2].offset_hot_q[1]$_DFF_P_/SCD; 45 of 24639 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.21986 ns, u_framecomb.framecomb_centre[5]$_DFF_P_/Q to u_linebuf.g_channel[3].g_window[2].offset_hot_q[1]$_DFF_P_/SCD; 16 of 24639 endpoints miss
    fail slew/func/slow_1p08V_125C: 115 pins over; worst u_linebuf.g_channel[0].g_line[2].g_parity[0].u_gate.u_cell/GATE 4.804 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 21 pins over; worst place32404/X 407.5 fF (at most 300)

The worst setup path is the one that full-1 found, now from a lane's own
copy of offset_hot_q: a buf_1 drives 229 fF with a 1.45 ns slew, and an
a22oi_1 drives 235 fF, the route from channel 0's pair channel to the
shared slot_x1 register, with a 3.03 ns slew and 2.29 ns of delay. The
copies shortened the select's own net, but the mux outputs that cross the
die are still driven by the smallest cells, because the repair before
routing saw shorter wires than the router made. The ECO's repair_design
and repair_timing on the extracted parasitics resize these drivers
(section 6).

The whole run took 55 minutes on six jobs, most of it in DRC (3,283 s).
Its last line::

    SIGNOFF FAIL sandspit_yc (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: design, bench, coverage (99.65% of lines, 98.93%
of branches), mutants (93.3% and 90.0%), gatesim, size, equiv, rtl,
structure, crossings (run_q takes the register-domain enables, which the
configuration declares related), placement, macros, grid, routing, antenna,
power, ir (0.154% on the worse supply), drc (no marker; density not
checked), lvs, corners, parasitics, clocks, sdc, constrained, exceptions and
goals (die area 4,042,610 um^2 within the outline goal). The record check
failed because ``runs/signoff.csv`` still holds full-1's figures; the run
was not given ``--record``. Electrical was OPEN against the pending rows of
full-1 that cover slew and capacitance.

Table 2 gives the slack of each mode at each corner.

.. list-table:: Table 2. Sign-off slack of full-2 before the ECO (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, capture
     - slow
     - -1.999 (167 endpoints, TNS -56.41)
     - -0.220 (16 endpoints)
   * - func, capture
     - typical
     - +1.464
     - -0.151
   * - func, capture
     - fast
     - +2.298
     - -0.126 (45 endpoints)
   * - shift
     - slow, typical, fast
     - +15.167, +17.027, +18.061
     - -0.220, -0.151, -0.126

The clocks check gave a mean core_clk arrival of 2.246 ns and a lite_clk
arrival of 2.613 ns at the slow corner, 0.303 ns of port skew and 126 ps of
clock slew.

5. Power, gating and clocks
===========================

The idle and workload runs of the bench on the routed netlist, through the
sign-off's power check (typical corner, extracted parasitics)::

    workload: 47.998 mW in all, 6.840 mW in SRAMs, 41.157 mW in standard cells
    idle:     1.639 mW in all, 0.003 mW in SRAMs, 1.636 mW in standard cells
    power-ratio: PASS, idle standard-cell power is 3.97% of the workload's (at most 15%)
    gated-share: PASS, 11547 of 11888 flops stopped in the workload, 97.13% (at least 90%); 99.80% behind a gate by structure; mean clock rate 13.7% of the port's

Full-1 had 42.2% (18.78 of 44.47 mW). With every channel disabled, run_q
is low and the seven root gates stop their trees, so only the port buffer,
the gates' clock pins, about 25 free-running registers and the register
domain on lite_clk toggle. Of the 341 flops whose clock never stopped in
the workload, 220 are in the frame store and 72 in the input unit (register
banks that load in every cycle of the run).

check-clocks on the routed database (flow extraction, one corner a
session)::

    PASS  slow core_clk insertion mean 2.303, min 1.838, max 2.630 ns over 11765 registers (max at most 2.70)
    PASS  slow core_clk register spread 0.792 ns (at most 1.00)
    FAIL  slow lite_clk insertion mean 2.694, min 2.661, max 2.727 ns over 122 registers (max at most 2.70)
    FAIL  slow core_clk and lite_clk means differ by 0.391 ns (at most 0.10)
    PASS  slow SRAM clocks 0.735 to 0.794 ns ahead of their registers (0.50 to 1.10)
    check-clocks: PASS at the fast corner

The core_clk tree became 0.27 ns faster from placement estimates to the
routed extraction, and the lite_clk delay chain, matched at placement, did
not. The match must be trimmed on extracted figures after routing, which
the ECO stage does not do yet.

6. ECO stage
============

The ECO stage (8002f38) ran on the routed database, with the rounds
script driven by hand on four threads. Each line gives slow setup WNS (TNS,
endpoints), hold at slow and fast, and the slew, capacitance and fanout
counts, all on the sign-off's extraction::

    eco extracted     slow setup -1.999 (-56.424, 167)  hold -0.220  fast hold -0.126  slew 115  cap 21  fanout 0
    eco repair_design slow setup -1.999 (-42.214, 147)  hold -0.220  fast hold -0.126  slew 18   cap 16
    eco repair_setup  slow setup  0.057 (0.000, 0)      hold -0.220  fast hold -0.126  slew 16   cap 14
    eco repair_hold   slow setup  0.055 (0.000, 0)      hold  0.077  fast hold  0.050  slew 16   cap 14
    eco detailed_route  1268 s, antennas 3009 s in all (three passes)
    eco extracted     slow setup -2.164 (-11.163, 21)   hold  0.080  fast hold  0.040  slew 23   cap 16
    eco round 1: not converged, setup miss grew from 1.999 to 2.164

``signoff run --only slack,electrical`` on the round's database
(``--out build/signoff/eco_1``) confirmed the figures: setup -2.1644 ns at
the slow corner on 21 endpoints (TNS -11.16 ns), every hold check met (worst
+0.040 ns), 23 slew and 16 capacitance misses. Against the database before
it, the round closed hold at every corner, cut the setup endpoints from 167
to 21 and TNS from -56.41 to -11.16 ns, but its worst setup path got worse,
so the script kept round 0. A second round was not started in this session.

The new worst path is a clock-gating check, from stall_q to the enable of a
line-buffer gate in channel 3's pair channel::

    1.735  u_stall.stall_q$_SDFF_PN0_/CLK (clocked from the free-running tree)
    2.410  u_stall.stall_q$_SDFF_PN0_/Q    (8 loads, 142 fF)
    6.448  place33212/X    (six placement buffers, buf_2 and buf_1)
   11.016  _64303_/Y       (sg13g2_nor4_2 on 426 fF, slew 5.52 ns)
   11.284  u_linebuf.g_channel[3].g_line[0].g_parity[1].u_gate.u_cell/GATE

The enable's nor4_2 stands at (1778, 273) um and the clock gate at
(2048, 232) um, 310 um apart, yet its net carries 426 fF, the capacitance
of about 2 mm of wire: the route detours around the crowded south-east
pair channel, the region where global routing overflowed in trial
full-2a. repair_design left it (the sign-off's worst slew, 5.535 ns, is
that pin), since a buffer on the same detour does not shorten it. The free-running tree still holds a
chain of 15 delay buffers that the tree builder added to pad it to the
gated trees, ahead of stall_q's tap at 1.73 ns.

7. Diagnosis and next fixes
===========================

* The worst clock-gating check is stall_q to the line-buffer gate enables
  in the pair channels (-2.164 ns after one ECO round): the enable's route
  detours around the crowded south-east pair channel (426 fF over 310 um).
  The channel's routing demand must come down (cell density there, or
  fewer nets crossing its edge) before repair can help, and stall_q
  reaches that corner through six placement buffers.
* The ECO's convergence rule rejects a round whose worst slack grows even
  when it removes most misses; new buffers legalized far from their nets
  in the crowded channels are the likely cause of the regression, to be
  read from the round's worst paths.
* Setup at the slow corner: the window muxes' outputs and the select
  buffers cross the die on the smallest cells. The flow's repair before
  routing now reads wire parasitics fitted to the sign-off's extraction
  (``flow/layer_rc.tcl``, from 8002f38 on), so the next full run repairs
  these drivers at placement and after the tree; the ECO repairs what is
  left on the extracted figures.
* lite_clk match: the ECO now removes lite_clk chain buffers while
  lite_clk is later than core_clk on the extracted figures (ae1aade; three
  buffers bring the gap from 0.386 to 0.029 ns in a trial session).
* Hold on the scan-data inputs of the per-lane selects: skew between the
  root-gate trees after routing; the ECO's hold repair closes it.
* Slew and capacitance: the ECO's repair_design; the misses it leaves are
  on nets whose drivers it cannot size further and need buffering before
  routing.
* Clock insertion at the fast corner and the SRAM lead there (at most
  0.353 ns) stand as in full-1.
* The next full run, from a clean checkout with ``make signoff``, carries
  every change above and signs off the ECO's database.

8. Not checked
==============

* Density: the sign-off configuration runs without the kit's density
  rules; views-1 ran them on full-1's layout.
* The hand-off views were not rebuilt from full-2's layout.
* The ECO round's database was judged by the sign-off for slack and
  electrical only (section 6); DRC, LVS and the rest of the sign-off ran on
  the database before it.
* The scan capture probe reached 4 boundary flops on the placed netlist.
* Hold at the SRAM inputs was judged by the sign-off only, as in full-1.
