.. ============================================================================
.. fill2.rst  Fill to the kit's density rules
.. ============================================================================

=====================================
Fill to the kit's density rules
=====================================

1. Run
======

Run fill-2 filled the routed database of run full-2 (its third clock-tree trial, cts-3) with ``make fill``'s
script, on at most three threads. The database's 6_final.gds held no
fill, since it equals the flow's unfilled 6_1_merged.gds byte for byte,
so it served as the unfilled stream. The kit's density deck was first run
by hand on trial fills. The sign-off's decks then ran once on the final
fill, by ``signoff/sandspit_yc_density.toml`` with
``-D flow_variant=fill2``, whose results folder held the database and
the filled GDS.

2. Cause of the misses
======================

The kit's filler.py at its batch settings, the fill of views-1, was run
again on this layout. Table 1 gives its density by part of the floorplan,
drawn shapes and fill together. The parts are the SRAM outlines, the
channels between the two SRAMs of a pair with their pin bands, the
placement keep-outs around the SRAMs with the channel mouths, the die
margin outside the core, and the logic, which is the rest of the core.

.. list-table:: Table 1. Density by part with the kit's fill alone
   :header-rows: 1

   * - Part
     - Of the die
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - SRAMs
     - 29.7%
     - 38.4%
     - 38.1%
     - 41.3%
     - 47.9%
     - 39.0%
   * - channels
     - 11.8%
     - 29.0%
     - 16.7%
     - 31.7%
     - 15.4%
     - 31.5%
   * - keep-outs
     - 5.2%
     - 17.2%
     - 31.3%
     - 26.7%
     - 29.9%
     - 32.1%
   * - die margin
     - 1.7%
     - 9.3%
     - 11.1%
     - 11.7%
     - 10.2%
     - 17.9%
   * - logic
     - 51.6%
     - 27.5%
     - 19.3%
     - 22.2%
     - 22.4%
     - 27.0%

The SRAMs are kept free of fill on Metal1 to Metal4, and their own metal
lies near 40%. Every window under 25% holds at least 60% logic, and
the windows whose logic share is 35% or less pass on the SRAMs' metal.
In the logic the kit added no Metal1 and only 6.3 and 5.8 points on
Metal2 and Metal3, because its 1 um squares on a 2.5 um or 3 um grid need
1.84 um of free metal on a grid point, which the cells' Metal1 and the
routes rarely leave. Metal4 and Metal5 carry few routes there (4.1% and
4.8%), but their scattered wires still block most of the kit's 3.5 um
squares, and its pattern reaches at most 40.5% on open ground. The
channels are short of Metal2 and Metal4 for the same reason. The die
margin is 7.56 um to 10.08 um wide, and after the 3 um edge margin it
holds few of the kit's squares. It is under 2% of any window, however,
and adds little to the global figures.

filler.py reads its metal spacing from a dialog, and in batch mode it
keeps 1.5 um (Metal1, Metal2) or 2 um between squares. Even at the 0.42 um
minimum of its dialog, views-1's trial left Metal2 at 33.52% and four
windows under 25%. The kit's script alone therefore cannot meet the
rules on this block.

Activ was at 32.88% without fill, under AFil.g's 35%. The kit's Activ
step on the whole stream sizes every contact flat, 41 million in the
SRAMs alone, and it stopped after 4 min 44 s at a 20 GB address-space
limit (``std::bad_alloc in Region::|``, 11.2 GB resident).

3. Fill
=======

``scripts/metal_fill.py`` now fills in three steps:

1. filler.py with ``no_activ`` fills Metal1 to Metal5 and TopMetal1 of
   the marked stream, as before. TopMetal2's fill is deleted.
2. filler.py with ``no_metal`` and ``no_topmetal`` fills Activ and
   GatPoly on a stream that holds only the outline and every cell's
   outline, grown by 1.1 um, as Activ and GatPoly keep-outs. No fill lies
   over a cell, and the keep-out covers AFil.c, c1, d and e. This step
   took 4 s in a trial.
3. In tiles of at most 200 um, whose edges include every density window
   edge, the room that the kit left is cut into pieces of 1 um to 5 um
   on Activ and Metal1 to Metal5. Pieces keep 0.42 um from metal, pins
   and other fill, Activ keeps off the cells and 1.1 um from the kit's
   GatPoly fill, and the SRAMs stay free on Metal1 to Metal4. Each piece
   that breaks a filler rule of width, spacing, grid or size is dropped
   (2,086 of them on Metal2, 4,433 in all).

On Metal4 and Metal5 the pieces keep 1 um from the kit's squares, so
that the 2 um lanes between them stay empty. A trial with 0.42 um on
every layer took Metal4 to 54.85% and Metal5 to 62.92%, over the 60%
maximum. The script prints the global and window densities from its
tiles. Its figures equal the deck's to the second decimal.

4. Density
==========

Table 2 compares the kit's fill alone with fill-2's final fill, as the
kit's density deck measured them. The windows are 800 um squares stepped
by 400 um. The deck gives a window's figure only when it breaks a rule,
so the lowest windows are those of the script's own tally, which equals
the deck's wherever both give one.

.. list-table:: Table 2. Density before and after
   :header-rows: 1

   * - Layer
     - Kit's fill alone
     - Lowest window
     - Windows under 25%
     - Fill-2
     - Lowest window
     - Rule
   * - Activ
     - 32.88%
     - not tallied
     - none
     - 36.45%
     - not tallied
     - 35% to 55%
   * - Metal1
     - 30.07%
     - 24.97%
     - 1
     - 46.55%
     - 44.00%
     - 35% to 60%
   * - Metal2
     - 25.05%
     - 18.34%
     - 12
     - 36.88%
     - 29.70%
     - 35% to 60%
   * - Metal3
     - 29.05%
     - 22.75%
     - 4
     - 42.51%
     - 34.22%
     - 35% to 60%
   * - Metal4
     - 29.36%
     - 12.96%
     - 9
     - 43.39%
     - 42.13%
     - 35% to 60%
   * - Metal5
     - 31.25%
     - 23.71%
     - 3
     - 46.96%
     - 43.03%
     - 35% to 60%
   * - TopMetal1
     - 31.99%
     - not tallied
     - none
     - 31.99%
     - not tallied
     - 25% to 70%

The lowest window of every metal layer before the extra fill is the one
from x = 800 to 1600 um and y = 0 to 800 um (Metal1, Metal3), y = 400
to 1200 um (Metal2, Metal4) or y = 800 to 1600 um (Metal5), which is 96%
to 98% logic. With the kit's fill alone the deck marked AFil.g, M1.j to
M5.j, M1Fil.h to M5Fil.h and TM2.c.

Every metal window of fill-2 lies under 75% (the highest is 51.40%, on
Metal1), and GatPoly rose from 21.12% to 22.09% against its 15% minimum.
Table 3 gives the final density by part.

.. list-table:: Table 3. Density by part with fill-2's fill
   :header-rows: 1

   * - Part
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - SRAMs
     - 35.1%
     - 38.4%
     - 38.1%
     - 41.3%
     - 47.9%
     - 56.8%
   * - channels
     - 37.8%
     - 49.4%
     - 37.4%
     - 39.4%
     - 40.5%
     - 40.6%
   * - keep-outs
     - 44.6%
     - 60.5%
     - 45.6%
     - 59.6%
     - 42.2%
     - 42.0%
   * - die margin
     - 34.1%
     - 39.8%
     - 36.5%
     - 38.1%
     - 26.3%
     - 26.4%
   * - logic
     - 36.2%
     - 49.5%
     - 35.2%
     - 42.4%
     - 42.1%
     - 43.9%

5. DRC
======

The sign-off's decks ran once on the final fill, with the density rules,
on three threads in 4,386 s. The GDS matched the database (no shape
missing, no cell different), the kit's 862 DRC rules found no marker, and
the only item that failed is TopMetal2's density::

    FAIL  drc          3 of 4 items passed, 4386 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1229.28, 822.15) in sandspit_yc

Its density deck took 910 s. ``signoff/pending`` now holds TM2.c for
this configuration, with the reason below. ``metal_fill.py --check``
passes the final fill, and it fails the
unfilled stream ("no fill on Activ, Metal1, Metal2, Metal3, Metal4,
Metal5, TopMetal1") and the stream with the kit's metal fill alone ("no
fill on Activ").

6. Run time
===========

Table 4 gives the run times on this machine, which other runs shared.

.. list-table:: Table 4. Run times
   :header-rows: 1

   * - Step
     - Time
   * - reading, marking and both filler.py runs
     - 5 min 27 s
   * - extra fill, six layers in tiles, and the density tally
     - 7 min 17 s
   * - ``metal_fill.py`` in all
     - 13 min 18 s
   * - kit's density deck by hand, 3 threads
     - 8 min 25 s
   * - sign-off DRC with density, 3 threads
     - 73 min 10 s

7. Open and not checked
=======================

* TM2.c stays open, since TopMetal2 is left empty for the chip and only
  the chip's fill can meet its 25% minimum.
* LVS of the filled GDS was not run. The kit's Magic layer map reads
  Activ and GatPoly fill as fill layers of their own, not as diffusion
  and poly, and the fill adds no well, implant or contact.
* The parasitics and the timing leave out the fill, which is in the GDS
  alone. Metal1 and Metal2 fill now lie 0.42 um from cell pins and routes
  in the logic.
* The hand-off views still carry views-1's fill.
