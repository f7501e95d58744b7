.. ============================================================================
.. views1.rst  First hand-off views, fill and density
.. ============================================================================

=====================================
First hand-off views
=====================================

1. Run
======

Run views-1 took full-1's layout, rebuilt from a clean clone at commit
55e3ded with full-1's flow, and ran ``make fill``, ``make views``,
``make read-back``, ``make read-back-fault`` and ``make density`` on it,
on at most three threads. The rebuilt database gave full-1's figures in the
flow's own final timing (setup WNS -0.452 ns at the slow corner, core_clk
mean insertion 2.019 ns), and its router and antenna checks found no
violation.

2. Fill
=======

The kit's filler.py, at its batch settings and without Activ and GatPoly,
took 4 min 14 s on the streamed layout. Table 1 gives the fill that it
added.

.. list-table:: Table 1. Fill of views-1
   :header-rows: 1

   * - Layer
     - Shapes
     - Fill area (um^2)
     - Of the outline
   * - Metal1
     - 9,110
     - 45,369
     - 1.12%
   * - Metal2
     - 49,277
     - 235,633
     - 5.83%
   * - Metal3
     - 33,161
     - 199,421
     - 4.93%
   * - Metal4
     - 90,954
     - 587,469
     - 14.53%
   * - Metal5
     - 108,530
     - 826,385
     - 20.44%
   * - TopMetal1
     - 21,204
     - 1,060,200
     - 26.23%

The filler keeps its squares 1.5 um (Metal1, Metal2) or 2 um apart and
0.42 um from other metal, so the routed Metal2 and Metal3 of the logic
leave it little room. ``metal_fill.py --check`` fails on the unfilled
stream ("no fill on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1").

3. Density
==========

``make density`` ran the sign-off configuration with its ``[decks]
density`` option on the filled GDS, on three threads in 3,440 s. The
kit's 862 DRC rules found no marker in the filled layout, and every item
that failed is a density rule::

    FAIL  drc          3 of 14 items passed, 3440 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1229.28, 822.15) in sandspit_yc

The density deck took 826 s, and its report::

    Metal2     Density % = 25.02%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 31.99%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

It marked AFil.g, M1.j to M5.j and TM2.c on the whole layout, and MFil.h in
12 windows on Metal2, 5 on Metal3, 3 on Metal4 and 4 on Metal5. Only TM2.c
is the chip's alone. Table 2 compares the filler's batch settings with its
metal fill at the 0.42 um minimum spacing that its own dialog allows, run
once by hand on the same layout with its DRC not run.

.. list-table:: Table 2. Density against the fill's spacing
   :header-rows: 1

   * - Layer
     - Batch settings
     - 0.42 um spacing
     - Rule
   * - Metal1
     - 29.73%
     - 35.11%
     - 35% to 60%
   * - Metal2
     - 25.02%
     - 33.52%
     - 35% to 60%
   * - Metal3
     - 28.92%
     - 37.59%
     - 35% to 60%
   * - Metal4
     - 30.93%
     - 53.10%
     - 35% to 60%
   * - Metal5
     - 31.07%
     - 58.26%
     - 35% to 60%
   * - windows under 25%
     - 24
     - 4 (Metal2)
     - none

The same deck, run by hand on a filled stream of an unrouted database,
grew to 44 GB in its slit rule Slt.i on Metal1 and was stopped by the
kernel. On the routed layout that rule took 33 s.

4. Views
========

``make views`` took 247 s on one thread. Its sizes are those of the
integration notes, Table 1. The abstract holds 423 signal pins with
antenna data, on Metal2 and Metal3, and VDD and VSS as 32 and 33 TopMetal1
shapes. ``make read-back`` took 2 s for both corners and passed every item,
and ``make read-back-fault`` caught both planted faults::

    FAIL  slow_1p08V_125C 4 sides used (south 128, west 18, east 27, north 250), 1 pins off their side: comp_data[0] on the east side, west given
    FAIL  slow_1p08V_125C ycc_valid setup: model 2.145, block 3.223 ns

5. Model against the block
==========================

write_timing_model writes its setup and hold arcs without the SDC's
derates, and with an ideal edge at every input. Read back as written, the
model's inputs were up to 0.372 ns better than the block's own timing at
the slow corner. The derates' share of each input's worst path is now
added to its checks, and the model is written with each input's sign-off
slew. Table 3 gives the largest difference of any port slack, model
against block, on the same layout.

.. list-table:: Table 3. Model against the block
   :header-rows: 1

   * - Model
     - Slow corner
     - Fast corner
   * - as write_timing_model writes it
     - 0.372 ns
     - 0.144 ns
   * - with the derates' share
     - 0.088 ns
     - 0.025 ns
   * - and the inputs' sign-off slew
     - 0.034 ns
     - 0.022 ns

The rest is the clk pin's driver, which sees the pin's capacitance as one
load at the top level and as a routed net in the block, so every port on
core_clk moves by about 30 ps at the slow corner and the ports on lite_clk
not at all.

6. Not checked
==============

* LVS of the filled GDS, and DRC of the denser fill of Table 2.
* The parasitics leave out the fill, which is in the GDS alone.
* The chip's antenna check and LVS with the views.
* A first ``make density`` on two threads was stopped after an hour in
  the kit's extra rules, which then run as one job, and was run again on
  three, where they run in six.
