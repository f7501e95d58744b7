.. ============================================================================
.. full4.rst  Fourth full pass: repair margins and ECO at the causes
.. ============================================================================

=====================================
Fourth full pass
=====================================

1. Run
======

Run full-4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a
clean clone of 242fc1d with an empty build folder, on the RTL of full-2 and
full-3 (6f1779f). It carries the fixes that full-3's record named, each at
its cause (section 2). Later commits were pulled into the clone before the
stage that reads them: the ECO's SRAM input buffers (ca9fbe9) and its weak
driver buffers with a repeated setup repair (50c940b) before the ECO stage,
the ECO's limit of two rounds (cc3c7f6), the scan capture probe of 9e2a83c
and 08ffd8c, which only the own checks read, and the pending list of
417ecf0 before the sign-off run. None of them changes an input of a stage
before the ECO, so every stage is the one that a clean checkout of 417ecf0
builds.

Table 1 gives the main figures at each stage, slow corner, func mode.

.. list-table:: Table 1. Stage figures of full-4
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
     - 922,065 um^2 of standard cells, 53.4% at the floorplan (as full-3)
   * - placement, resized
     -
     -
     -
     - repair with margins: 57 slew and 15 capacitance violations, 63
       buffers (full-3: 7, 5 and 12)
   * - clock tree
     -
     -
     -
     - insertion mean 2.288 (core_clk), 2.361 ns (lite_clk), as full-3
   * - global route, repaired
     - +0.08
     - 0
     - +0.05
     - overflow 0; no slew or capacitance miss
   * - detailed route
     -
     -
     -
     - 54,738 violations to 0 in 3,420 s; three antenna rounds
   * - routed, the sign-off's extraction (ECO round 0)
     - -0.087
     - -0.087 (1 endpoint)
     - +0.062 (slow), +0.002 (fast)
     - no slew, capacitance or fanout miss
   * - ECO round 1 (kept)
     - +0.199
     - 0
     - +0.139 (slow), +0.042 (fast)
     - no slew, capacitance or fanout miss; round met

The global-route row comes from a separate OpenROAD session in func mode
(scan_en at 0) on the stage's database with the fitted parasitics. The
flow's own report gave +0.077 ns in its mode, which also times the free
scan_en. The sign-off's slack and electrical checks on the routed database
ahead of the ECO (``-D flow_variant=base``) gave the ECO's round 0 figures
exactly::

    fail setup/func/slow_1p08V_125C: -0.087142 ns (at least 0), u_linebuf.g_channel[0].g_window[1].offset_hot_q[2]$_DFF_P_/Q to u_linebuf.slot_x2[7]$_DFF_P_/D; 1 of 24639 endpoints miss, by 0.08714 ns in all
    figures: period_ns=8.7 setup_slack_ns=-0.087142 hold_slack_ns=0.002172

2. Causes and fixes
===================

Full-3 missed setup by 0.484 ns on 8 endpoints and left 24 slew and 22
capacitance misses. Four causes were fixed for this run.

* Repair before routing works on estimates. Full-3's worst path had
  +0.031 ns at global route in the flow's mode and -0.484 ns after
  detailed routing, a loss of 0.52 ns. The repair now aims at
  SETUP_SLACK_MARGIN 0.4 ns, with slew and capacitance margins of 30% and
  20% (SLEW_MARGIN, CAP_MARGIN), since full-3's misses were on pins that
  the estimates put just under the limits.
* The SRAM inputs allow 0.5952 ns where the standard cells allow 2.5 ns.
  Full-3's misses there came from o21ai_1 write-data drivers, which the kit
  makes in one size only, and from buf_4 drivers 500 um away, and
  repair_design split neither. The ECO now buffers every SRAM input whose
  extracted slew is over the limit less the ECO's margin, beside the pin.
* A one-size driver on a long route (o21ai_1 on 186 fF, 2.75 ns) was left
  by repair_design too. The ECO buffers each driver over the standard
  cells' limit less its margin.
* The ECO's round 1 of full-3 added a buf_1 that routing put on 310 fF. The
  ECO keeps buf_1 out of its repair, repairs slew and capacitance with 25%
  margins, aims setup at +0.2 ns, and repeats repair_timing while it gains.

A trial of the new ECO steps on full-3's round 0, before routing, buffered
107 SRAM inputs and 3 driver pins and left no slew or capacitance miss on
its estimates; repair_timing reached +0.134 ns and a second pass +0.202 ns
with one more resize. An earlier trial without those two steps (buf_1 kept
out, 25% margins) ran to the end of its round: +0.134 ns on estimates,
then -0.055 ns (2 endpoints), 8 slew and 6 capacitance misses on the
extraction of its routed database, where full-3's own round 1 had reached
-0.936 ns.

The antenna ratio margin of global routing went from 20% to 50%. It made
little difference: global routing again needed 147 diodes for 350
violations, and detailed routing again left 159 nets over the ratio
(full-3: 182).

3. Routing
==========

Global routing ended with no overflow in 39 s; its repair found 174 slew
and 64 capacitance violations under the margins and inserted 177 buffers
(full-3: 45, 21 and 55). Its use of the layers::

    Metal2          605410        230188           38.02%             0 /  0 /  0
    Metal3          865226        339072           39.19%             0 /  0 /  0
    Metal4          663671         54713            8.24%             0 /  0 /  0
    Metal5          877337        109894           12.53%             0 /  0 /  0

Detailed routing took 54,738 violations to 0 in 3,420 s on eight threads.
The antenna repair after it took three rounds (255, 31 and 1 diodes), and
the route stage took 7,580 s (full-3: five rounds, 8,577 s). The routed
wire length is 5,426,588 um.

4. ECO stage
============

Round 0 renamed no net and measured the routed database on the sign-off's
extraction. Round 1 repaired it in 1,106 s. Each line gives slow setup WNS
(TNS, endpoints), hold at slow and fast, and the slew, capacitance and
fanout counts::

    eco input                 slow setup -0.087 (-0.087, 1)  hold 0.062  fast hold 0.002  slew 0  cap 0  fanout 0
    eco: 0 lite_clk chain buffers removed, lite_clk 0.048 ns after core_clk
    eco: 21 macro inputs over 0.446 ns buffered by sg13g2_buf_2
    eco repair_design         54 buffers in 139 nets, 3 resized (capacitance under the 25% margin)
    eco: 0 drivers over 1.881 ns buffered by sg13g2_buf_4
    eco repair_setup          slow setup  0.283 (0.000, 0)   2 cells resized
    eco repair_hold           slow hold 0.139, fast hold 0.050, 122 hold buffers
    eco: wires of 398 touched nets removed
    eco detailed_route         546 s
    eco: antenna pass 1, 10 nets in violation
    eco: antenna pass 2, 0 nets in violation
    eco extracted             slow setup  0.199 (0.000, 0)  hold 0.139  fast hold 0.042  slew 0  cap 0  fanout 0
    eco round 1: met

Routing the 398 touched nets cost 0.084 ns of setup and 0.008 ns of hold at
the fast corner against the estimates, within the margins. The stage kept
round 1 and stopped.

5. Sign-off
===========

``make signoff`` ran ``signoff run signoff/sandspit_yc.toml -j 8 --record``
on the ECO stage's database, round 1, with the pending list of 417ecf0,
which holds only the density row of the density configuration. Its last
line::

    SIGNOFF PASS sandspit_yc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clone without the locked files beside it,
and the record is renewed rather than compared under ``--record``. The
DRC ran the kit's rules with its extra decks on the filled GDS and found no
marker in 3,389 s; density is left to the density configuration
(section 8). LVS of the filled GDS was clean in 1,001 s.

Table 2 gives the slack of each mode at each corner. TNS is 0 everywhere.

.. list-table:: Table 2. Sign-off slack of full-4 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, capture
     - slow
     - +0.199
     - +0.139
   * - func, capture
     - typical
     - +1.682
     - +0.085
   * - func, capture
     - fast
     - +2.415
     - +0.042
   * - shift
     - slow, typical, fast
     - +15.309, +17.055, +18.056
     - +0.139, +0.085, +0.042

The other checks: coverage 99.65% of lines and 98.93% of branches,
mutants 93.3% and 90.0% (the four survivors of the design review,
section 2), IR 0.149% (1.789 mV), DRC without a marker on the filled GDS
(density not checked),
LVS clean on the filled GDS, 48.059 mW at the typical corner, 64.4%
utilization after the ECO with 67,853 placed cells, 5,444,140 um of wire
and 507,180 vias. The clocks check gave a mean core_clk arrival of
2.183 ns and a lite_clk arrival of 2.227 ns at the slow corner, 0.225 ns of
port skew and 105 ps of clock slew.

Before ``make signoff`` reached its sign-off run, a partial run with
``--only slack,power,placement,routing --record`` renewed those checks'
figures in ``runs/signoff.csv`` (committed as d9817ad), and
``signoff run signoff/sandspit_yc.toml --release -j 6`` then ran at d9817ad
on the same build folder, beside ``make signoff``'s run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1346 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out for a block of this
size; ``make signoff``'s own run ran them, as above.

6. Power and gating
===================

The workload and idle runs of the bench on the routed netlist, through the
sign-off's power check (typical corner, extracted parasitics)::

    workload: 48.059 mW in all, 6.840 mW in SRAMs, 41.218 mW in standard cells
    idle:     1.518 mW in all, 0.003 mW in SRAMs, 1.515 mW in standard cells
    power-ratio: PASS, idle standard-cell power is 3.67% of the workload's (at most 15%)
    gated-share: PASS, 11547 of 11888 flops stopped in the workload, 97.13% (at least 90%); 99.80% behind a gate by structure; mean clock rate 13.7% of the port's

Of the workload's power, 19.75 mW is in the clock network, 13.90 mW in
sequential and 7.57 mW in combinational cells.

7. Own checks
=============

The own checks that need no sign-off output (views, read-back,
check-clocks, reset-xcheck, scan-shift, check-floorplan) ran once by hand
beside the sign-off run, with the commands of ``make signoff``, so that
their figures were read early. ``make signoff`` then ran every check with
its planted fault in its own loop and ended::

    PASS     read-back
    PASS     read-back-fault
    PASS     signoff run (exit 0, PASS or OPEN)
    own-verdict: PASS

check-clocks, one corner a session::

    PASS  slow core_clk insertion mean 2.238, min 1.977, max 2.602 ns over 11765 registers (max at most 2.70)
    PASS  slow lite_clk insertion mean 2.294, min 2.267, max 2.315 ns over 122 registers (max at most 2.70)
    PASS  slow core_clk and lite_clk means differ by 0.056 ns (at most 0.10)
    PASS  fast core_clk insertion mean 1.035, min 0.914, max 1.247 ns over 11765 registers (max at most 2.70)
    PASS  fast lite_clk insertion mean 0.979, min 0.968, max 0.989 ns over 122 registers (max at most 2.70)
    PASS  fast core_clk and lite_clk means differ by 0.056 ns (at most 0.10)

The SRAMs lead their registers by 0.748 to 0.805 ns at the slow corner and
0.318 to 0.357 ns at the fast one. Table 3 gives every own check.

.. list-table:: Table 3. Own checks of full-4
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - reset-xcheck
     - no control output unknown from cycle 6 to 4334, Y and C known in
       all 1800 results
     - caught
   * - scan-shift (final netlist)
     - 8 chains shift back; 231 of 231 input boundary flops capture both
       values of their port in 13 patterns
     - all five caught
   * - check-floorplan (final database)
     - every check passed
     - caught
   * - check-clocks
     - passed at both corners
     - caught
   * - gated-share
     - 97.13% of 11,888 flops stopped in the workload (at least 90%),
       99.80% behind a gate by structure
     - caught
   * - power-idle, power-ratio
     - idle standard-cell power 3.67% of the workload's (at most 15%)
     - caught
   * - views, read-back
     - views built in 370 s; port slacks of the models within 0.050 ns of
       the block's at both corners (largest 30 ps slow, 21 ps fast), 814
       port slacks a corner
     - both caught

8. Fill and density
===================

This is the first full run whose GDS holds the fill of 4ee8bcb (the kit's
filler, Activ fill and extra metal fill, ``scripts/metal_fill.py``). The
ECO's GDS step took 281 s for the kit's filler and 338 s for the extra
fill. The sign-off's DRC and LVS of section 5 ran on that GDS.

The density configuration (``make density``'s command, ``signoff run
signoff/sandspit_yc_density.toml --only drc -j 2``) ran on the same GDS
beside the sign-off run. Its density deck took 13 minutes and marked
TM2.c alone, the global TopMetal2 minimum, which only the chip's own
TopMetal2 fill can meet (listed in ``signoff/pending`` for that
configuration). Table 4 gives the densities over the outline from the
deck, and the range over 800 um windows from the fill script's tally.

.. list-table:: Table 4. Density of full-4's GDS
   :header-rows: 1

   * - Layer
     - Density
     - Windows
   * - Activ
     - 36.49%
     -
   * - GatPoly
     - 22.05%
     -
   * - Metal1
     - 46.52%
     - 44.09% to 51.37%
   * - Metal2
     - 36.95%
     - 30.04% to 39.76%
   * - Metal3
     - 42.64%
     - 34.33% to 45.47%
   * - Metal4
     - 43.23%
     - 41.62% to 44.30%
   * - Metal5
     - 46.67%
     - 42.47% to 50.21%
   * - TopMetal1
     - 31.99%
     -
   * - TopMetal2
     - 0.00%
     -

The rest of that run, the kit's maximal deck, had not ended when this
record was written, so the density configuration has no verdict for
full-4. The sign-off run's DRC of the same GDS with the kit's rules and
extra decks found no marker (section 5).

9. Not checked and open
=======================

* The parasitics leave out the fill, which is in the GDS alone; the fill
  keeps 0.42 um from routes and pins.
* Antenna repair after detailed routing took three rounds (section 3);
  the larger ratio margin of global routing did not remove them.
* The ECO trials on full-3's database were judged by the ECO's own
  extraction, which equalled the sign-off's on full-4 (section 1).
* The SRAMs are black boxes to DRC and LVS.

10. Release 1.1
===============

Full-4 is release 1.1, signed off with the verdicts of section 5. Its
setup slack of +0.199 ns at the slow corner holds without the metal fill.
With the fill drawn as one grounded net, full-4's ECO database misses setup
by 0.359 ns (run fill-bound-1, record "Metal fill in the extraction").

The views were built by ``make views`` from the ECO stage's database of
full-4 and read back by ``make read-back`` (section 7). Table 5 gives them,
with sizes in decimal units.

.. list-table:: Table 5. Views of release 1.1
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS with fill
     - ``sandspit_yc.gds``
     - 121.1 MB
   * - LEF abstract
     - ``sandspit_yc.lef``
     - 218 kB
   * - Liberty, slow and fast
     - ``sandspit_yc_slow_1p08V_125C.lib``,
       ``sandspit_yc_fast_1p32V_m40C.lib``
     - 310 kB each
   * - Netlist, without and with supply pins
     - ``sandspit_yc.v``, ``sandspit_yc.pg.v``
     - 10.7 MB, 12.7 MB
   * - SPEF, max RC and min RC
     - ``sandspit_yc_rcmax.spef``, ``sandspit_yc_rcmin.spef``
     - 80.5 MB each
   * - SDC for the chip
     - ``sandspit_yc.sdc``
     - 23 kB

``make signoff`` or ``make views`` builds them into ``build/views/``. The
LEF and both Liberty files are committed, compressed, in
``views/release-1.1/`` as the reference for later releases. The GDS,
netlists and SPEF are not committed.
