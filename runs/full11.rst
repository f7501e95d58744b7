.. ============================================================================
.. full11.rst  Eleventh full pass: antenna diodes at the SRAMs
.. ============================================================================

====================
Eleventh full pass
====================

1. Run
======

Run full-11 lays out release 1.4's RTL (commit 1b4972e's) with antenna
diodes at the SRAMs: before global routing, an sg13g2_antennanp beside
each SRAM input and beside each cell input that an SRAM output drives
(``flow/macro_diodes.tcl``, sections 1 and 2.1 of the document
"sandspit_yc flow"). Its base stages are ``make eco NUM_CORES=14`` at
e12b02c with an empty build folder, started at 00:14 on 2026-12-26. The
ECO stage ran on the same routed database three times: at e12b02c and at
99f9964, both stopped in their first round, and at 5378421, whose
antenna passes judge the SRAM inputs with the SRAMs' own wire (section
4). ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` then ran on that
build. The strict antenna check (``make antenna-strict``, section 5.3 of
the same document) ran on the base GDS and on the ECO's.

2. Base stages
==============

Stage times on fourteen threads, from ``make``'s stage lines::

    synth          34 s
    floorplan      31 s
    place         369 s
    cts           468 s
    route       3,285 s  (detailed routing 1,781 s)
    final         262 s
    gds           615 s

Before global routing, ``flow/route_prepare.tcl`` added 2,272 diodes at
SRAM inputs (284 on each of the eight SRAMs) and 725 at loads of SRAM
outputs, and after detailed placement 1,898 of these pins and loads had
no diode of their net within 30 um (the place where a diode was put lies
up to 15 um from its pin, and legalization moved many further in the
crowd of tie cells and diodes below the SRAMs' pin edges).

Slow-corner timing of the base stages, in ns (run full-10 in parentheses;
placement and the tree are the same as full-10's)::

    placed (ideal clocks)          setup -0.019 on the rst_n input (-0.019)
    after the tree and its repair  setup +0.243, hold +0.050 (+0.243, +0.050)
    global route                   setup +0.263, hold +0.046 (+0.240, +0.050)
    routed, extracted              setup +0.063, hold +0.104 (+0.144, +0.085)
    routed, extracted, fast        setup +2.445, hold +0.019 (+2.419, +0.006)

Detailed routing ended with 0 violations. Antenna repair after it took
three rounds, with 146, 20 and 1 nets in violation (303, 48 and 1
diodes), and the last check found 0 (full-10: five rounds, 1 net left to
the ECO).

3. Strict antenna check of the base GDS
=======================================

``scripts/antenna_strict.sh`` on the base variant's ``6_final.gds``, four
threads, beside the ECO (deck 1,095 s)::

    FAIL   Ant.b gate at (407.420, 395.158) um: 236.2 cumulative to Metal4, limit 200
    FAIL   Ant.b gate at (407.420, 396.970) um: 236.2 cumulative to Metal4, limit 200
    STANDS Ant.b gate at (295.605, 212.640) um: 200.2 cumulative to Metal3, limit 200
    STANDS Ant.b gate at (296.490, 214.240) um: 200.2 cumulative to Metal3, limit 200
    STANDS Ant.b gate at (487.050, 987.800) um: 200.2 cumulative to Metal4, limit 200
    STANDS Ant.b gate at (486.165, 989.400) um: 200.2 cumulative to Metal4, limit 200
    gates over the metal limit: 6, of which 4 at most 220; worst metal ratio 236.2

Each pair has equal ratios, two gates of one net:

* The failing pair lies inside SRAM 5 (u_linebuf.g_sram[5]), 44 um above
  its A_ADDR[5] pin, on net28680. Its ratios are 0.9 on Metal1, 70.7 on
  Metal2, 161.4 on Metal3 and 3.1 on Metal4; the net's routed Metal3
  (read from the routed database) is 32 um^2, 161 times the pair's
  0.2 um^2 of gate. The net's diode stands 31 um from the pin (at 389.3,
  338.1 um), and the router joined it to the pin only on Metal5: from the
  diode up to Metal4, across on Metal5, and down to the pin on Metal2. The
  driver, an sg13g2_buf_8 730 um away, reaches the pin by about 160 um of
  Metal3 that hangs on the pin without the diode up to Metal4. It is the
  same pin, of another SRAM, as the fault in 7327dac's GDS (244 on
  Metal4).
* The standing pairs are inputs of two scan flops, word_q[27] of channel
  2's line-buffer word 0 and entry_q[6] of input-buffer entry 47. By their
  Metal3 ratios (196.8 and 195.3, about 44 and 39 um^2 of Metal3) they are
  on the flops' scan-data or scan-enable nets (61 to 101 um^2 of routed
  Metal3), not on a net of an SRAM: word_q[27]'s D net, which SRAM 4's
  A_DOUT[27] drives, holds 6 um^2 of Metal3. These are standard-cell nets
  whose driver joins the gate only above Metal3.

4. ECO stage
============

The ECO stage at e12b02c added 1,961 diodes in its first round and
removed the wires of 2,484 nets before it was stopped: its reach test
asked again for the diodes that legalization had moved beyond 30 um.
At 99f9964 the ECO gives a diode only to a net into an SRAM that has
none. That ECO was stopped in its first round's detailed routing when
``check_antennas -net net28680 -verbose`` on the base database showed
why the sign-off's antenna check had passed the net of section 3: at
Metal4 it reads a cumulative ratio of 165.57, the routed metal alone,
where the strict deck reads 236.2. The difference, 70.2, is the
ANTENNAMAXAREACAR that the SRAM's LEF gives A_ADDR[5] on Metal2, the
ratio of the SRAM's own wire, which check_antennas leaves out. With the
gate areas of the SRAM inputs scaled by (200 - own ratio) / 200
(``flow/macro_antennas.tcl``), check_antennas on the base database found
exactly that one net, and with the LEF's gate areas set again, none.

The ECO stage of 5378421, with its antenna passes on the scaled gate
areas, ran on the same routed base database with ``make eco
NUM_CORES=14`` from 02:27 to 03:37 (4,222 s with the final report and
GDS). Slow setup with the fill grounded (TNS, endpoints), hold at slow
and fast, from the ECO's own lines::

    round 0 extracted   setup -0.270 (-0.617, 6)  hold +0.062  fast hold -0.000 (1)
                        slew 21  fanout 1  clock fanout 1  clock slew 1
    round 1             70 diodes at new SRAM nets, 634 nets rerouted
                        (detailed routing 1,059 s); antenna passes on
                        13, 4 and 0 nets, among the 13 net28680 and
                        net35157 (SRAM 3, A_ADDR[3]), the two at SRAM
                        inputs; extracted: setup -0.225 (-0.225, 1),
                        hold +0.078, fast hold -0.035 (-0.217, 11);
                        stepped, not converged
    round 2             4 diodes, 115 nets rerouted (detailed routing
                        258 s); antenna passes on 3 and 0 nets, none at
                        an SRAM; extracted: setup +0.327, hold +0.191,
                        fast hold +0.048, no slew, capacitance, fanout
                        or router miss; met and kept

The final report of the kept database (without fill) gives setup
+0.461 ns and hold +0.187 ns at the slow corner, setup +2.437 ns and hold
+0.047 ns at the fast corner, and core_clk insertion 2.239 ns mean, 2.624
ns latest (slow).

The strict antenna check on the kept database's filled GDS
(``scripts/antenna_strict.sh``, three threads, beside the sign-off run;
deck 1,040 s)::

    STANDS Ant.b gate at (295.605, 212.640) um: 200.2 cumulative to Metal3, limit 200
    STANDS Ant.b gate at (296.490, 214.240) um: 200.2 cumulative to Metal3, limit 200
    STANDS Ant.b gate at (487.050, 987.800) um: 200.2 cumulative to Metal4, limit 200
    STANDS Ant.b gate at (486.165, 989.400) um: 200.2 cumulative to Metal4, limit 200
    gates over the metal limit: 4, of which 4 at most 220; worst metal ratio 200.2
    gates over the via limit: 0; markers of other rules: 0
    antenna-strict: PASS

The SRAM 5 gates of section 3 are gone, and the two standard-cell scan
nets of section 3 stand as before, 0.2 over the limit and within the 220
that may stand.

5. Sign-off
===========

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 5378421 (with this
record and the README's figures not yet committed) on that build, with
every stage up to date, started at 03:37 and ended at 04:44::

    PASS  antenna       1 of 1 items passed, 77 s
    PASS  lvs          10 of 10 items passed, 897 s
    PASS  drc           3 of 3 items passed, 3383 s
    SIGNOFF PASS sandspit_yc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-verdict: PASS

Every own check passed with its planted fault, ``antenna-strict`` among
them (deck 1,186 s on fourteen threads, the same four gates standing at
200.2 as in section 4). The record check wrote the figures and compared
none. Table 1 gives the slack without fill (the sign-off's) and with the
fill grounded (``make fill-bound`` in the same run). TNS is 0 in every
row.

.. list-table:: Table 1. Slack of full-11 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without fill
     - Setup with
     - Hold without fill
     - Hold with
   * - func, capture
     - slow
     - +0.461
     - +0.239
     - +0.187
     - +0.191
   * - func, capture
     - typical
     - +1.714
     - +1.648
     - +0.107
     - +0.107
   * - func, capture
     - fast
     - +2.437
     - +2.395
     - +0.047
     - +0.048
   * - shift
     - slow, typical, fast
     - +14.392, +16.563, +17.731
     - +14.074, +16.390, +17.633
     - as func
     - as func

The grounded fill raised wire capacitance by 8.36% at every corner (slow:
1112.2 to 1205.2 pF). The worst setup path without fill is again
m_axi_wready to u_framestore.writes_open[6] (+0.461 ns slow), and the
worst fast hold u_framestore.g_reader[2].g_entry[3].data_q[52] to
g_reader[3]'s SCD (+0.047 ns). The grounded fill takes 0.222 ns from the
slow setup, against 0.111 ns in full-10.

Other figures of the sign-off: register clock pins at most 112.76 ps at
the typical corner (u_linebuf.g_channel[3].a_capture_q), IR drop 0.184%
(2.203 mV), 40.961 mW at the typical corner with 6.846 mW in the SRAMs and
12.882 mW in the clock group, 61.63% utilization with 64,223 placed cells
and 1,247,295 um^2 of standard cells (full-10: 61,154 and 1,230,123
um^2), 5,272,645 um of wire and 474,444 vias, coverage 99.58% of lines and
98.73% of branches, mutants 90.0% and 90.0%, gate-level simulation 24 of
24, bench runs 16 of 16, LVS over 184,722 instances, 61,302 nets and 425
ports. check-clocks: core_clk 2.180 ns mean and 2.541 ns latest, lite_clk
2.175 ns mean, 0.005 ns apart at the slow corner and 0.085 ns at the fast
one, SRAM leads 0.516 to 0.922 ns (slow). gated-share 97.11%, power-ratio
4.28%. views-compare: the new views can replace release 1.1's; the
largest change is lite_rst_n's setup arc, 4.19 ns longer at the slow
corner.

``signoff run signoff/sandspit_yc.toml --release -j 8 --out
build/signoff/release`` at 149ec9a on the same build, started at 04:45,
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs         10 of 10 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  record      19 of 19 items passed, 0 s
    SIGNOFF PASS sandspit_yc: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.5. ``.ci/run`` on a clean clone of 5378421 with an empty
HOME ran from 04:44 to about 05:11 beside it and ended without a failure,
``make antenna-strict-fault`` among its steps.

6. Not checked and open
=======================

* The route stage's antenna repair judges the SRAM inputs without the
  SRAMs' own wire; only the ECO's passes scale their gate areas, and the
  base database reached the ECO with SRAM 5's A_ADDR[5] at 236.2.
* The diodes at the SRAM inputs stand up to tens of um from their pins,
  and the router joins a diode to its gate on a metal of its own choosing
  (section 3). check_antennas with the scaled gate areas reads which metal
  joins them; it runs only in the ECO's antenna passes.
* ``make density NUM_CORES=14`` on this GDS, started at 05:12, was
  stopped unfinished at 05:54 to land the run; the diodes add Activ, whose
  minimum stood 0.88 points away in full-10.
* The ECO's round 1 third antenna pass found 0 nets, so the loop's missing
  check after a third repair did not matter in this run.
* The ECO stages stopped at e12b02c and 99f9964 left nothing in the kept
  database: the stage at 5378421 started again from the routed base
  database.
* The comment at the head of ``flow/macro_diodes.tcl`` was corrected after
  this run; the route stage's stamp hashes the file's content, so
  ``make`` reruns the route stage and those after it on a build of this
  run.
