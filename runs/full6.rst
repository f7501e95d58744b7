.. ============================================================================
.. full6.rst  Sixth full pass: the release run of release 1.2
.. ============================================================================

=====================================
Sixth full pass
=====================================

1. Run
======

Run full-6 is ``make signoff NUM_CORES=14`` from a clean clone of abfce50
with an empty build folder and the locked files beside it, started at
19:31 on fourteen threads, with the machine to itself apart from the ECO
trials of the record "Second ECO trials on full-5's routed database"
(seven and then four threads, until 20:50) and one CI run. Commit 05073eb
(an ECO round that steps) was pulled into the clone at 19:58, during
detailed routing; it changes only ``flow/eco.tcl``, ``flow/eco_steps.tcl``
and ``scripts/eco_rounds.sh``, which no stage before the ECO reads, so
every stage is the one that a clean checkout of 05073eb builds.

``make signoff`` was started without ``SIGNOFF_ARGS=--record``. It was
therefore stopped right after its ECO stage and started again in the same
clone as ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``, with every
stage up to date.

2. Base stages
==============

The base stages on fourteen threads built the same design as full-5 on
eight: the routed ``6_final.def`` of both has the same MD5 sum
(2dd5cdee...), detailed routing went through the same violation counts
(54,738, 27,779, 26,408 and so on to 0), and global routing's antenna repair
inserted the same 255, 31 and 1 diodes. Stage times::

    synth        43 s
    floorplan    48 s
    place       714 s
    cts         365 s
    route     6,259 s   (full-5, eight threads: 7,733 s; detailed routing 3,494 s)
    final       241 s
    gds         576 s

The CTS and route stages shared the machine with the trials, so their
times are upper bounds for fourteen threads.

3. ECO stage
============

Round 0 measured the routed database with the fill of its GDS drawn as
one grounded net: slow setup -0.507 ns (TNS -0.634 ns, 2 endpoints), hold
+0.052 ns slow and +0.002 ns fast, one slew miss, as full-5's round 0. The
two rounds then went exactly as trial C of the second ECO trials, which
ran the same stage on full-5's database on seven and four threads. Each
line gives slow setup WNS (TNS, endpoints) with the fill, hold at slow and
fast, and the slew and capacitance counts::

    round 1 input             slow setup -0.507 (-0.634, 2)  hold 0.052  fast hold 0.002  slew 1  cap 0
    size-up pass 1            87 drivers over 0.5 ns on 49 paths within 0.4 ns, -0.507 to +0.284 ns
    size-up pass 2            11 drivers on 16 paths, +0.284 to +0.284 ns
    macro inputs              37 buffered by sg13g2_buf_2
    repair_design             slow setup -0.110 (-0.189, 2) on estimates
    repair_setup, hold        slow setup +0.284, hold 0.142, fast hold 0.050
    detailed routing          812 touched nets, 923 s; three antenna passes (37, 1, 0 nets)
    round 1 extracted         slow setup +0.265 (0.000, 0)  hold 0.143  fast hold 0.050  slew 3  cap 0
    eco round 1: stepped, not converged, slew miss grew from 1 to 3

    round 2 input             slow setup +0.265  slew 3
    size-up pass 1            2 drivers on 13 paths, +0.265 to +0.265 ns
    macro inputs              10 buffered by sg13g2_buf_2, slew 0
    repair_design             slow setup +0.256 on estimates
    detailed routing          44 touched nets, 343 s; two antenna passes (1, 0 nets)
    round 2 extracted         slow setup +0.264 (0.000, 0)  hold 0.143  fast setup 2.385  fast hold 0.050  slew 0  cap 0  route 0
    eco round 2: met

Round 1 took 2,106 s and round 2 790 s on fourteen threads. The three slew
misses of round 1 were the SRAM inputs that trial C's round 1 left
(``u_linebuf.g_sram[6]``'s A_DIN[47], A_DIN[49] and A_ADDR[0]), whose
untouched nets the router detoured. The stage kept round 2. With the
report, timing and GDS steps of the ``eco`` variant it ended at 22:45.
The layout of the kept database:

.. image:: full6_route.png
   :width: 100%


4. Sign-off
===========

Once the ECO stage had ended, a partial run with ``--only
slack,power,placement,routing --record`` renewed those checks' figures in
``runs/signoff.csv`` (committed as 6d7712a), and
``signoff run signoff/sandspit_yc.toml --release`` then ran on the same
build folder, beside ``make signoff``'s own sign-off run. It ran first in
the clone, where the lock had no locked files to compare::

    SIGNOFF PASS sandspit_yc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and again from a worktree of 9b75c2c (which adds the first fill-bound fix
of section 5 and the records) with the locked files to compare, its build
folder linked to the same one::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1333 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Table 2 gives the slack of each mode at each corner, from the partial run
and the same in both release runs. TNS is 0 everywhere.

.. list-table:: Table 2. Sign-off slack of full-6 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, capture
     - slow
     - +0.389
     - +0.139
   * - func, capture
     - typical
     - +1.677
     - +0.086
   * - func, capture
     - fast
     - +2.412
     - +0.043
   * - shift
     - slow, typical, fast
     - +15.309, +17.055, +18.056
     - +0.139, +0.086, +0.043

The worst setup path now starts at an input port::

    setup/func/slow_1p08V_125C   0.38916 ns (at least 0), m_axi_wready to u_framestore.g_queue[3].ready_q$_SDFFE_PN0P_/D
    hold/func/fast_1p32V_m40C    0.043302 ns (at least 0), u_motion.measure_mismatch[0]$_DFF_P_/Q to u_comb2d.comb_chroma[10]$_DFF_P_/SCD

The line-buffer window paths that full-4's worst path belonged to
(``offset_hot_q`` to ``slot_x1``) are no longer among the worst: the ECO
sized their weak drivers up. The other checks of the release run: IR
0.150% (1.80 mV), DRC without a marker under 590 KLayout rules on the filled
GDS (the release bars leave the kit's extra decks out for a block of over
10,000 cells, and density to the density configuration), LVS clean, no slew,
capacitance or fanout miss (worst slew 0.430 ns against the SRAM's
0.595 ns, worst load 276 fF against 300 fF), coverage 99.65% of lines and
98.93% of branches, mutants 93.3% and 90.0%, gate-level simulation 24 of
24, 48.065 mW, 64.5% utilization with 68,034 placed cells, 5,481,373 um of
wire and 509,194 vias. The clocks check gave a mean core_clk arrival of
2.187 ns and a lite_clk arrival of 2.227 ns at the slow corner, 0.234 ns of
port skew and 106 ps of clock slew.

``make signoff``'s own sign-off run (``signoff run signoff/sandspit_yc.toml
-j 14 --record``) ran with the kit's extra DRC decks and ended at 23:41::

    PASS  drc          3 of 3 items passed, 3066 s      ran 862 KLayout rules, no marker
    PASS  lvs         10 of 10 items passed, 775 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sandspit_yc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its renewed ``runs/signoff.csv`` equals the one of the partial run.

5. Metal fill in the timing
===========================

``make fill-bound`` drew the fill of full-6's GDS (799,108 rectangles on
Metal1 to Metal5 and TopMetal1) as one grounded net into a copy of the ECO
database and ran the sign-off's timing checks with and without it. Wire
capacitance rose by 8.07% at every corner (slow: 1156.2 to 1249.5 pF).
Table 3 gives the slacks.

.. list-table:: Table 3. Slack of full-6 without and with the grounded fill (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without
     - Setup with
     - Hold without
     - Hold with
   * - func, capture
     - slow
     - +0.389
     - +0.165
     - +0.139
     - +0.142
   * - func, capture
     - typical
     - +1.677
     - +1.620
     - +0.086
     - +0.089
   * - func, capture
     - fast
     - +2.412
     - +2.385
     - +0.043
     - +0.050
   * - shift
     - slow, typical, fast
     - +15.309, +17.055, +18.056
     - +15.142, +16.963, +18.004
     - as func
     - as func

TNS is 0 in every row. With the fill the worst setup path is again a
line-buffer window path::

    setup/func/slow_1p08V_125C   0.16481 ns (at least 0), u_linebuf.g_channel[0].g_window[0].offset_hot_q[3]$_DFF_P_/Q to u_linebuf.slot_x1[8]$_DFF_P_/D
    output_setup/func/slow_1p08V_125C   1.7947 ns, u_framestore.m_axi_arvalid$_SDFFE_PN0P_/Q to m_axi_arvalid

The ECO had judged the same database at +0.264 ns with the fill. Its fill
is the routed base database's, less the pieces that changed routes take,
while ``make fill-bound`` draws the fill that the GDS step wrote after the
repair, so the two differ by 0.10 ns on this path.

``make signoff``'s own loop failed fill-bound twice over, on faults of
``scripts/fill_bound.py`` and not of the design. The worst setup path
without fill now starts at an input port, whose kind the report gives on
the Startpoint line, so the script found no driver on the path. Fixed in
9b75c2c, the next run found no net driven by the port (a SPEF port line
ends in ``I``, which the script looked for with a space after it), and
four sample nets of the path failed their gain: a chain of abutted
buffers whose nets of 0.65 to 3.5 fF no fill reaches (0.00% to 0.04%).
Commit ddc385a finds the port's net and judges sample nets of 10 fF or
more, listing the smaller ones. ``make fill-bound`` and ``make
fill-bound-fault`` at ddc385a on the same build then ended::

    fill-bound: PASS, 0 failures
    fill-bound-fault: the GDS without fill was caught
    fill-bound-fault: the fill objects were caught

6. Own checks
=============

``make signoff`` ran the own checks beside its sign-off run, and
gated-share and power-ratio after it. It ended::

    FAIL     fill-bound
    FAIL     fill-bound-fault
    PASS     signoff run (exit 0, PASS or OPEN)
    own-verdict: FAIL

Both failures are the script faults of section 5. Every other own check
passed. With the two rows of the rerun at ddc385a in place of the loop's,
``scripts/own_verdict.sh`` over the same sign-off status gives
own-verdict: PASS. The confirming run of section 7 ran the whole loop
again at b401f8d, which holds both fixes, and every own check passed
there with the figures of Table 4.

.. list-table:: Table 4. Own checks of full-6
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - reset-xcheck
     - no control output unknown from cycle 6 to 7420, Y and C known in all
       2307 results; restart phase with 3 write/read meetings on one
       address, 507 results
     - caught
   * - scan-shift (final netlist)
     - 8 chains shift back; 231 of 231 input boundary flops capture both
       values of their port in 13 patterns
     - caught
   * - check-floorplan (final database)
     - every check passed
     - caught
   * - check-clocks
     - core_clk mean 2.241 ns, max 2.610 ns; lite_clk 2.294 ns, 0.052 ns
       apart (slow); SRAM lead 0.746 to 0.809 ns (slow), 0.317 to 0.358 ns
       (fast)
     - caught
   * - gated-share
     - 97.13% of 11,888 flops stopped in the workload (at least 90%),
       99.80% behind a gate by structure
     - caught
   * - power-idle, power-ratio
     - idle 1.512 mW; idle standard-cell power 3.66% of the workload's (at
       most 15%)
     - caught
   * - views, read-back
     - views built; model port slacks within 0.050 ns of the block's
     - caught
   * - views-compare
     - release 1.2 can replace release 1.1: outline, 425 pins, pin shapes
       and obstructions the same, no arc missing or new
     - caught
   * - fill-bound
     - setup +0.165 ns slow with the grounded fill (rerun at ddc385a, and
       the confirming run of section 7)
     - caught (rerun at ddc385a, and the confirming run)


7. Confirming run
=================

Commit b401f8d changes, against 05073eb, only files that no stage reads:
the records, the README, the integration notes and ``scripts/fill_bound.py``,
which only the own checks run. It was pulled into the clone of section 1
and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` started at 00:23
on 2026-12-22 with the same build folder. Every stage was up to date (the
stage stamps hash their inputs' content), so it ran only the sign-off run
and the own checks, and ended at 01:24::

    synth: up to date
    ...
    eco: up to date
    PASS  drc          3 of 3 items passed, 3832 s      ran 862 KLayout rules, no marker
    PASS  lvs         10 of 10 items passed, 960 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sandspit_yc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS     fill-bound
    PASS     fill-bound-fault
    PASS     signoff run (exit 0, PASS or OPEN)
    own-verdict: PASS

All 21 rows of the own verdict passed. The renewed ``runs/signoff.csv``
equals the committed one, byte for byte. Slack, power, IR drop, wire
length, coverage and mutant figures are those of section 4, and the fill
bound's table those of Table 3, to the last digit.

``signoff run signoff/sandspit_yc.toml --release -j 6`` ran beside it,
from a worktree of b401f8d with the locked files beside it and its build
folder linked to the same one, and ended at 01:24::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1335 s      ran 590 KLayout rules, no marker
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is therefore run full-6's build, signed off by ``make
signoff`` of b401f8d (SIGNOFF PASS, own-verdict PASS) and by ``signoff run
--release`` of b401f8d on the same build (SIGNOFF PASS, 30 checks, lock
and record among them).

8. Density
==========

``make density`` (``signoff run signoff/sandspit_yc_density.toml --only
drc -j 14``) ran at b401f8d on full-6's filled GDS, after the confirming
run, from 01:25 to 02:18. It ran the kit's 862 rules with the extra decks
and the density deck, whose density table took 818 s, and ended::

    OPEN  drc          3 of 4 items passed, 3192 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 is left empty for the chip, ...]
    SIGNOFF PARTIAL sandspit_yc_density (not signed off): 0 passed; open: drc; ...

TM2.c, listed in ``signoff/pending`` for the density configuration, is the
only marker: no window rule is marked on any layer, and the extra decks
found nothing. Table 5 gives the deck's densities over the outline, and the
range over 800 um windows from the fill script's tally in the ECO stage's
GDS step (kit's filler 206 s, extra fill 327 s).

.. list-table:: Table 5. Density of full-6's GDS
   :header-rows: 1

   * - Layer
     - Density
     - Windows
   * - Activ
     - 36.51%
     -
   * - GatPoly
     - 22.03%
     -
   * - Metal1
     - 46.50%
     - 44.06% to 51.35%
   * - Metal2
     - 36.96%
     - 30.05% to 39.80%
   * - Metal3
     - 42.53%
     - 34.13% to 45.52%
   * - Metal4
     - 43.30%
     - 41.88% to 44.34%
   * - Metal5
     - 46.63%
     - 42.40% to 50.27%
   * - TopMetal1
     - 31.99%
     -
   * - TopMetal2
     - 0.00%
     -

9. Not checked and open
=======================

* The confirming run reused run full-6's stages in place (every stage
  input unchanged since 05073eb); it is not a rebuild from an empty
  build folder. Full-6 itself was one, at 05073eb's stages.
* The floating fill's own effect lies between the slacks without fill and
  with the grounded fill; the grounded fill does not bound hold.
* The base stages shared the machine with trials during CTS and routing,
  so their times overstate fourteen threads.

