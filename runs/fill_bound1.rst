.. ============================================================================
.. fill_bound1.rst  Metal fill in the extraction
.. ============================================================================

=====================================
Metal fill in the extraction
=====================================

1. Run
======

Run fill-bound-1 read the ECO database of run full-4 and its filled GDS
without changing them, in a build folder of its own, on at most six
threads (four for each sign-off run, one for each OpenROAD script). It
asked whether the sign-off's extraction sees metal fill that is written
into the database, and then bounded the effect of the fill on timing. The
fill is the one of the GDS, datatype 22 of Metal1 to Metal5 and TopMetal1,
797,377 rectangles once merged and cut into boxes. Activ and GatPoly fill
were left out, since they lie below every routing layer. The commands
were::

    make fill-bound BOUND_ODB=FULL4/eco/6_final.odb BOUND_REFERENCE=FULL4/signoff/full
    make fill-bound-fault BOUND_ODB=FULL4/eco/6_final.odb

and, for section 2, ``scripts/fill_odb.tcl`` with ``FILL_MODE=fill`` and
``signoff run signoff/sandspit_yc.toml --only timing -D
flow_variant=fillodb -j 4`` by hand, beside the same run on a link to the
unfilled database.

2. Fill objects are not extracted
=================================

The fill was first written into a copy of the database as the kit's fill
objects (dbFill, as a DEF FILLS section gives them). The sign-off's export
keeps them, and its DEF holds ``FILLS 797377 ;``, but OpenRCX does not read
them. Both runs extracted the same wires::

    without fill   [INFO RCX-0442] 100% of 577569 wires extracted
    fill objects   [INFO RCX-0442] 100% of 577569 wires extracted
    both           [INFO RCX-0045] Extract 67244 nets, 422678 rsegs, 422678 caps, 700737 ccs

The three SPEF files of the run with fill objects equal full-4's byte for
byte, the date line aside, and so does every slack. Fill in the database
is therefore not seen, and the sign-off's figures leave the fill out
whether or not the database carries it.

3. Fill as a grounded net
=========================

``make fill-bound`` draws the same rectangles into a copy of the database
as special wires of a new ground net, FILL_GND, which the extraction
reads as it reads the supply nets. Grounded fill loads a route more
than floating fill does, so the result bounds the real effect from above.
The extraction then read 1,374,946 wires, exactly 797,377 more, and the
coupling between signal nets fell from 700,737 to 623,602 capacitors as
the fill screens them. Table 1 gives the wire capacitance of all nets.

.. list-table:: Table 1. Wire capacitance of all nets (pF)
   :header-rows: 1

   * - Corner
     - Without fill
     - Grounded fill
     - Change
   * - slow, max RC
     - 1154.8
     - 1246.2
     - +7.92%
   * - typical
     - 1031.0
     - 1112.7
     - +7.92%
   * - fast, min RC
     - 907.3
     - 979.2
     - +7.92%

Table 2 gives the extracted capacitance at the typical corner of the nets
named in section 4 and of the nets of largest capacitance. Every one of the 22 sample
nets gained, the least by 0.2%.

.. list-table:: Table 2. Extracted capacitance of sample nets, typical corner (fF)
   :header-rows: 1

   * - Net
     - Driver
     - Without fill
     - Grounded fill
     - Change
   * - _12725_
     - _47393_ (inv_1)
     - 143.65
     - 165.51
     - +15.2%
   * - net37247
     - fanout37262 (buf_2)
     - 184.40
     - 206.69
     - +12.1%
   * - net31211
     - place31226 (buf_1)
     - 186.47
     - 201.15
     - +7.9%
   * - net31032
     - place31047 (buf_1)
     - 78.37
     - 95.37
     - +21.7%
   * - net30523
     - largest
     - 474.44
     - 508.86
     - +7.3%
   * - net30519
     - second largest
     - 452.12
     - 486.93
     - +7.7%
   * - net32907
     - ninth largest
     - 352.73
     - 402.77
     - +14.2%

Table 3 compares the worst slack of every mode and corner. The run
without fill equals full-4's sign-off in every figure. Total negative
slack is 0 in every row but the two that miss.

.. list-table:: Table 3. Worst slack without fill (full-4) and with grounded fill (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup without
     - Setup with
     - Hold without
     - Hold with
   * - func, capture
     - slow
     - +0.199
     - -0.359 (TNS -0.666, 5 endpoints)
     - +0.139
     - +0.143
   * - func, capture
     - typical
     - +1.682
     - +1.624
     - +0.085
     - +0.084
   * - func, capture
     - fast
     - +2.415
     - +2.387
     - +0.042
     - +0.031
   * - shift
     - slow
     - +15.309
     - +15.142
     - +0.139
     - +0.143
   * - shift
     - typical
     - +17.055
     - +16.963
     - +0.085
     - +0.084
   * - shift
     - fast
     - +18.056
     - +18.004
     - +0.042
     - +0.031

Hold stays met at every corner, with 0.031 ns left at the fast one. The
electrical, clock and constraint checks of the grounded run passed, so no
slew, capacitance or fanout limit is broken.

4. Cause of the setup miss
==========================

The five endpoints that miss are of the family of paths that missed
before the ECO of full-4, from the channel 0 window offsets into the line
buffer's slot registers. Table 4 lists them.

.. list-table:: Table 4. Endpoints that miss with grounded fill, func mode, slow corner
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Without (ns)
     - With (ns)
   * - u_linebuf.slot_x1[1]
     - u_linebuf.g_channel[0].g_window[0].offset_hot_q[4]
     - +0.199
     - -0.359
   * - u_linebuf.slot_x1[5]
     - u_linebuf.g_channel[0].g_window[0].offset_hot_q[4]
     - +0.431
     - -0.184
   * - u_linebuf.slot_x2[9]
     - u_linebuf.g_channel[0].g_window[1].offset_hot_q[1]
     - +0.263
     - -0.091
   * - u_linebuf.slot_x2[7]
     - u_linebuf.g_channel[0].g_window[1].offset_hot_q[2]
     - +0.364
     - -0.021
   * - u_linebuf.slot_x2[5]
     - u_linebuf.g_channel[0].g_window[1].offset_hot_q[2]
     - +0.429
     - -0.012

Each of these paths runs through minimum-size cells that drive long
routes. Table 5 gives the stages of the worst path whose delay grew by
more than 10 ps. The data path grew by 0.552 ns, and the later launch
(+0.092 ns) was almost cancelled by the later capture (+0.086 ns).

.. list-table:: Table 5. Worst path, stages that slowed (slow corner)
   :header-rows: 1

   * - Driver
     - Cell
     - Load (fF)
     - Slew (ns)
     - Delay (ns)
   * - offset_hot_q[4]/Q
     - sdfrbpq_1
     - 75.9 to 79.4
     - 0.414
     - 0.623 to 0.636
   * - _47393_/Y
     - inv_1
     - 167.7 to 192.2
     - 1.210
     - 0.991 to 1.107
   * - fanout37262/X
     - buf_2
     - 231.3 to 256.2
     - 0.816
     - 0.903 to 0.986
   * - _48605_/Y
     - o21ai_1
     - 42.5 to 43.5
     - 0.529
     - 0.794 to 0.839
   * - place31226/X
     - buf_1
     - 211.7 to 228.1
     - 1.174
     - 0.901 to 0.960
   * - _48639_/Y
     - nor2_1
     - 52.5 to 54.8
     - 0.828
     - 1.061 to 1.123
   * - _48640_/Y
     - a221oi_1
     - 7.6 to 8.1
     - 0.276
     - 0.362 to 0.377
   * - place31047/X
     - buf_1
     - 93.1 to 112.1
     - 0.579
     - 0.537 to 0.612
   * - _48688_/Y
     - nor3_2
     - 58.0 to 61.4
     - 0.672
     - 0.724 to 0.788
   * - _48740_/Y
     - nand2_1
     - 6.3 to 7.0
     - 0.184
     - 0.250 to 0.264

The other four paths have the same build. The one-hot offset flops of
window 1 drive 184 to 249 fF from sdfrbpq_1 outputs (slews of 1.0 to
1.6 ns), and buf_1 and buf_2 placement buffers, a21oi_1 (122 fF, 1.8 ns
slew), nor3_2 (163 to 174 fF) and nand2_2 (266 fF) follow. Slack of +0.2
to +0.4 ns is 3 to 6% of these data paths of about 7.7 ns, less than the 8 to 20%
that the fill adds to their loads. No change was made to the flow.

5. Run time and memory
======================

Table 6 gives the time and the peak memory of the largest single process
of each step. Each sign-off run had four threads, beside other jobs on the
machine.

.. list-table:: Table 6. Run time and memory
   :header-rows: 1

   * - Step
     - Time (s)
     - Peak memory
   * - fill rectangles from the GDS (``scripts/fill_shapes.py``)
     - 16
     - 0.35 GB
   * - fill into the database (``scripts/fill_odb.tcl``), grounded net
     - 11
     - 0.80 GB
   * - the same, fill objects
     - 17
     - 0.88 GB
   * - extraction alone, one thread, without fill
     - 33
     - 0.41 GB
   * - extraction alone, one thread, grounded fill
     - 77
     - 0.63 GB
   * - sign-off timing without fill
     - 471
     - 1.32 GB
   * - sign-off timing with grounded fill
     - 581
     - 1.35 GB
   * - sign-off timing with fill objects
     - 544 to 581
     - 1.35 GB
   * - ``make fill-bound``, in all
     - 1087
     -
   * - ``make fill-bound-fault``, in all, the run without fill kept
     - 600
     -

The fill costs about 0.2 GB in the extraction and nothing that matters in
the timer.

6. Planted faults
=================

``make fill-bound-fault`` failed on both of its inputs as planted. The
unfilled stream beside the GDS (``6_1_merged.gds``) stopped at the shape
count with ``FAIL  fill shapes: none on Metal1, Metal2, Metal3, Metal4,
Metal5, TopMetal1`` and nothing else. The fill written as fill objects
failed on capacitance alone, with the total unchanged at every corner and
each of the 22 sample nets at +0.00%, and it kept the run without fill of
``make fill-bound``, whose recorded inputs were unchanged.

A first grounded run lost 36,697 rectangles (4.6%) without a word, because
a special wire refuses a box that is odd in both directions. Such pieces
now lose 1 nm of height, a refused box stops the script, and the counts
are read back from the database. That run's slack (-0.347 ns) is not used
here.

7. Not checked and open
=======================

* The real fill floats, so its effect lies between Table 3's two columns.
  No floating extraction was run, since OpenRCX has none.
* The setup miss with grounded fill is not repaired. The paths of Table 4
  would need larger drivers or shorter routes in the ECO, or a repair
  margin that covers the fill.
* Hold with fill can move either way, because the clock trees slow too.
  Grounded fill gives no bound for hold, only one more point (+0.031 ns at
  the fast corner).
* Activ and GatPoly fill, and the kit's extraction rules for fill, were
  not studied. The rules are nominal and scaled by 1.12 and 0.88 for the
  outer corners, with fill or without.
* ``make fill-bound`` is not among the checks of ``make signoff``, and it
  fails on this database.
