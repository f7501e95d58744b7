.. ============================================================================
.. eco_fill1.rst  ECO rounds with the metal fill in the extraction
.. ============================================================================

=====================================
ECO rounds with the metal fill
=====================================

1. Run
======

Run eco-fill-1 ran the ECO stage of ea5d5e4 (``make eco-steps
FLOW_VARIANT=eco NUM_CORES=8`` with ``ECO_SOURCE`` set to the base
variant's ``6_final.odb``) on a copy of run full-4's routed database, its
filled GDS and its logs, in a clone and build folder of its own. In that
stage every round draws the fill of the routed source's GDS into its
database as one grounded net, as ``make fill-bound`` does, less the pieces
that a changed route or a new cell takes, before it extracts; setup and
hold are therefore repaired and judged with the fill. The run was cut off
by a machine restart during round 2's extraction, so it has no final
figures, and nothing of it was kept but the figures of its log below.

2. Figures
==========

Slack is in ns, func mode, with the grounded fill in the extraction.

.. list-table:: Table 1. ECO rounds of eco-fill-1
   :header-rows: 1

   * - Round
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Other
   * - 0 (full-4's routed base database)
     - -0.507 (TNS -0.634, 2 endpoints)
     - +0.052
     - +2.387
     - +0.002
     - 797,529 fill rectangles drawn, none cleared
   * - 1
     - -0.092 (TNS -0.111, 2 endpoints)
     - +0.143
     -
     - +0.048
     - setup repair reached +0.209 on estimates; detailed route 1,221 s;
       781,081 rectangles drawn, 16,448 cleared by changed routes and new
       cells; round took 1,798 s; converged
   * - 2
     - not extracted
     -
     -
     -
     - setup repair reached +0.234 on estimates; detailed route 365 s

3. Reading
==========

Round 1 reached +0.209 ns on estimates and -0.092 ns once extracted with
the fill, a gap of 0.30 ns. A repaired net is estimated from its placement
with the wire capacitance of the layer file, which was fitted to the
extraction without fill; the grounded fill adds 7.92% to the extracted
wire capacitance at every corner (run fill-bound-1). The stage that
followed (ad9dfc0) raises the estimate's wire capacitance by 8% in every
repair round, and lets the stage run a third round when two leave a miss.
Run full-5 is the first to run that stage.

4. Not checked
==============

- Round 2's extraction and every later figure: the run was cut off.
- Whether 8% covers the whole gap: part of it may come from routes that
  detour from their placement estimate, which the factor does not model.
