.. ============================================================================
.. flow.rst  Repair after routing, fill bound, views and sign-off
.. ============================================================================

=====================================
sandspit_yc flow
=====================================

1. Flow
=======

sandspit_yc is built by OpenROAD-flow-scripts with the ihp-sg13g2 platform
and the project's own Tcl hooks. The stock stages, from synthesis to the
final report and the GDS with metal fill, build the routed database of the
base variant. The ECO stage then repairs that database in a flow variant of
its own (section 2), and the sign-off judges the repaired database
(section 5). Every stage is redone when the content of its inputs changes.

The flow's estimates of wire parasitics (``flow/layer_rc.tcl``) are fitted
to the sign-off's extraction of a routed database by
``scripts/fit_layer_rc.py``, with the corner's capacitance scale (1.12 at
the slow corner, 0.88 at the fast one). The final timing of each corner
reads the sign-off's extraction as well.

The pins are frozen with the outline. ``flow/pin_place.tcl`` places each
signal pin where release 1.1's LEF abstract (``views/release-1.1/``, the
reference of section 4.2) has it, and the IO placer moves none of them; its
regions by interface hold only a port that the reference lacks. Before
this, the regions alone placed the pins, and run full-7 moved 364 of them
after the area recovery changed the cell placement (Seventh full pass,
section 6).

The clock tree stage (``flow/cts_skew.tcl``) builds the tree without the
tree builder's dummy loads, moves the builder's delay chains that feed one
leaf gate alone below that gate, and sizes each buffer up to two levels
above the registers to its load (buf_2, buf_4 or buf_8), within a step of
its stage delay: 0.02 ns in the line buffer's tree, which is the latest
and sets the insertion, and 0.05 ns in the others, which are padded at
their tops to it afterwards. The SRAM taps and the lite_clk chain are then
set on the sized trees, and the repair after the tree aims at +0.45 ns
by sizing, pin swaps and cloning, without new buffers. Its buffering built
chains of 11 and 23 buf_1 on the m_axi_wready paths of the line-buffer
mends' netlist, which global routing's repair left in place (Tenth full
pass, section 2). The measurement, the recoveries and the trials are in the run record
Clock power of release 1.3 and the tree trials.

Before global routing, ``flow/route_prepare.tcl`` moves the tie cells
beside their loads, and ``flow/macro_diodes.tcl`` puts an sg13g2_antennanp
beside each SRAM input, in front of the pin just outside the SRAM's
pin-side halo, and beside each cell input that an SRAM output drives,
unless the net already has a diode within 30 um of that place. Detailed
placement then legalizes them. In the GDS an SRAM's own wire adds to the
antenna ratio of each net that crosses its edge: the SRAM's LEF gives each
input its gate area and the ratio of its own wire (up to 70 on Metal2),
and check_antennas leaves that ratio out. The diodes do not settle it
alone, since a diode protects a gate only from the metal that joins them,
and the router chooses that metal. The ECO's antenna passes judge the
SRAM inputs with their own wire (section 2.1), and section 5.3 gives the
check that reads the GDS.

2. Repair after routing
=======================

2.1 Rounds
----------

``make eco`` takes the routed database of the base variant
(``6_final.odb``) into the flow variant ``eco`` and repairs it in rounds.
Each round reads the parasitics of the sign-off's extraction at the slow
and fast corners, with the metal fill of the routed database's filled GDS
drawn as one grounded net. The fill is drawn as ``make fill-bound`` draws it
(section 3), less the pieces that a changed route or a new cell takes, so
setup and hold are repaired and judged with the fill's capacitance. Nets
that a repair changes are estimated from placement with the wire
capacitance raised by 8%, the share that the grounded fill added in run
fill-bound-1.

Placement estimates can miss a net's route by far. The worst path of run
full-5 looked 1.6 ns better on them than extracted. Before any other edit,
the round therefore sizes up, on the extracted loads with the fill, every
driver on a setup path within 0.4 ns whose output slew is over 0.5 ns,
launching flops included. buf_1, buf_2, inv_1 and inv_2 become buf_4 or
inv_4, and other cells take the next drive strength of their family. The
sized nets keep their routes and are extracted again, and the size-up
repeats while a driver qualifies. A pass that lowers the worst slack is
undone.

The round then makes these edits in order:

#. a clock net of more than 8 sinks that feeds both SRAM taps of a facing
   pair gets one buffer ahead of those two taps, which leaves its other
   sinks in place (run full-10, whose split of such a net moved a quarter
   of the line buffer's tree and left hold at -0.36 ns);
#. every clock net still of more than 8 sinks is split;
#. each register clock pin whose slew at the slow corner is over 0.175 ns
   gets an sg13g2_buf_8 of its own, halfway between its net's driver and
   the register, the worst pin first. The sign-off holds register clock
   pins to 150 ps at the typical corner, which the ECO does not load; the
   slow-corner limit stands in for it (``flow/eco_steps.tcl`` gives the
   ratio it rests on). Run full-10's first sign-off failed on one
   register placed 450 um from its leaf buffer, at 172.67 ps;
#. the lite_clk buffer chain ahead of its small tree is matched to
   core_clk's mean register arrival, on the previous round's extraction
   without fill (each round writes one, and check-clocks reads the same
   kind), at the slow and the fast corner. Chain buffers leave at the port
   end, or sg13g2_buf_4 stages join there, in the number that makes the
   larger of the two gaps smallest; nothing changes while both are within
   0.05 ns. The plan is made before any edit and applied here. The core_clk
   tree has more wire than the chain, so a stage moves the slow gap about
   2.4 times as far as the fast one, and a match at the slow corner alone
   failed check-clocks at the fast one (run full-7: 0.105 ns against
   0.10 ns; Seventh full pass, section 6). In run full-8 one stage left
   the trees 0.046 and 0.094 ns apart by check-clocks' measure (Eighth
   full pass, section 6);
#. each SRAM input whose slew is over the SRAM's own limit less the slew
   margin is buffered;
#. slew, capacitance and fanout are repaired with 25% margins, and any
   driver still over the standard cells' limit is buffered (cells that the
   kit makes in one size only);
#. setup is repaired to +0.2 ns, again while a pass gains, and then hold;
#. the cells that SRAM A_DOUT pins drive, which the size-up leaves out,
   are given back any cell that the repair gave them, so that they keep
   their place within 100 um of the pin (run full-7's round 2 sized one up,
   and legalization moved it to 101.4 um), and each such output gets an
   sg13g2_buf_4 at the cell for the load that the size was for (run
   eco-fix-1; run full-8's round 2 did so for one register, and every
   A_DOUT load stood within 69.6 um of its pin);
#. each SRAM input, and each cell input that an SRAM output drives, whose
   net has no diode is given one, as before global routing (section 1):
   such a net is new, made by a buffer at an SRAM pin or on an SRAM
   output;
#. only the new and resized cells are legalized, and the changed nets are
   routed again;
#. up to three antenna passes check the antenna rules and, where a net
   breaks them, add diodes with the flow's ratio margin and route again.
   During the passes each SRAM input's gate area is scaled by (200 - own
   ratio) / 200, where 200 is the technology LEF's cumulative limit and
   the own ratio is the SRAM LEF's ANTENNAMAXAREACAR of the pin
   (``flow/macro_antennas.tcl``), so that the routed metal's ratio reaches
   200 where its sum with the SRAM's own ratio does. The LEF's gate areas
   are set back before the database is written, so the sign-off reads the
   SRAM as its LEF gives it.

buf_1 is kept out of the repair, because routing lengthens the nets that it
sizes on estimates.

2.2 Kept rounds
---------------

A round is kept when it converges against the last kept round, which means
that none of the misses grows and at least one shrinks. The misses are the
total negative slack of setup and of hold over both corners and the counts
of slew, capacitance, fanout, register clock slew and router misses. The worst slack alone does
not decide, because rerouting can lengthen a few repaired nets, and the
next round repairs them on their extracted parasitics.

A round that does not converge but whose setup and hold misses together
shrink only steps. The next round repairs from it, but it is not kept. In
run eco-trials-2 a round 1 met setup with the fill and left three SRAM
inputs, whose untouched nets the router had detoured, over their slew
limit. Round 2 buffered them and met every figure. In run full-10 a round
1 met setup with the fill (+0.312 ns) and every pin count while the fast
hold miss grew from 0.021 to 0.026 ns, which did not step under the
earlier rule that neither miss may grow.

The stage stops when a round meets every target, when a round neither
converges nor steps, or after three rounds. A round took 18 to 50 minutes
in runs full-3 and full-4, and 30 to 60 minutes with the fill drawn (runs
eco-fill-1 and eco-trials-2). The kept database is finished by the stock
final report and GDS steps of the ``eco`` variant, and it is the database
that ``make signoff`` judges. ``-D flow_variant=base`` on a sign-off run
judges the routed database ahead of the repair.

2.3 Net names
-------------

insert_buffer numbers buffers and nets from one counter, so the clock-tree
stage can leave a buffer with the name of a net (root_delay36599 and
root_delay36600 after the tree of run full-3). Verilator refuses such a
netlist (record "Third full pass", section 9). The ECO stage renames those
nets before anything else, so the final netlist and the views hold unique
names. The base variant's routed database keeps them, so ``make
scan-shift`` runs on the ECO stage's database and not on that one.

3. Metal fill in the timing
===========================

3.1 Bound
---------

The metal fill is in the filled GDS alone and keeps 0.42 um from the
routes. The sign-off extracts its parasitics from the routed database,
which holds no fill, and its extraction skips fill objects as well, so the
sign-off's timing leaves out the fill's coupling to the routes.

``make fill-bound`` therefore draws the metal fill of the filled GDS
(datatype 22 of Metal1 to Metal5 and TopMetal1) into a copy of the database
as special wires of one ground net, FILL_GND, and runs the sign-off's
timing checks on that copy and on the database without fill. Grounded fill
loads the routes more than the real floating fill does, so its setup
slacks bound the effect of the fill from above. The floating fill's own
effect lies between the two and is not measured. The grounded fill does not
bound hold, because it also raises the capacitance of the clock nets and so
moves hold either way. Its hold figures are measurements, not bounds.
``BOUND_ODB`` names the routed database (the ECO stage's by default) and
``BOUND_GDS`` its filled GDS. The report is
``build/own/fill_bound/fill_bound.rpt``.

The target fails when any of the following holds:

* a layer has no fill;
* the database does not hold every rectangle of the GDS;
* the total wire capacitance gains less than 1% at a corner;
* a sample net of 10 fF or more does not gain;
* a slack with the grounded fill is negative;
* any check of either run fails.

The sample nets are those of the worst setup path without fill and the ten
nets of largest capacitance. The run without fill is kept while the inputs
that it recorded are unchanged. ``make fill-bound-fault`` gives the target
the unfilled stream beside the GDS and the fill written as fill objects,
and passes only if the first fails on the shape count and the second on
capacitance alone.

3.2 Results
-----------

Table 1 gives the result on full-4's ECO database (release 1.1, run
fill-bound-1) and on full-6's (release 1.2, ``make fill-bound`` in run
full-6).

.. list-table:: Table 1. Timing without and with the grounded fill
   :header-rows: 1

   * - Figure
     - Full-4 without fill
     - Full-4 grounded fill
     - Full-6 without fill
     - Full-6 grounded fill
   * - Wire capacitance, slow corner
     - 1154.8 pF
     - 1246.2 pF (+7.9%)
     - 1156.2 pF
     - 1249.5 pF (+8.1%)
   * - Setup WNS, func and capture, slow
     - +0.199 ns
     - -0.359 ns, TNS -0.666 ns
     - +0.389 ns
     - +0.165 ns
   * - Setup WNS, func and capture, typical and fast
     - +1.682 ns, +2.415 ns
     - +1.624 ns, +2.387 ns
     - +1.677 ns, +2.412 ns
     - +1.620 ns, +2.385 ns
   * - Setup WNS, shift, slow
     - +15.309 ns
     - +15.142 ns
     - +15.309 ns
     - +15.142 ns
   * - Hold WNS, slow, typical, fast
     - +0.139, +0.085, +0.042 ns
     - +0.143, +0.084, +0.031 ns
     - +0.139, +0.086, +0.043 ns
     - +0.142, +0.089, +0.050 ns

On full-4 the five endpoints that missed were line-buffer slot registers
behind the channel 0 window offsets, whose minimum-size drivers (inv_1,
buf_1, buf_2 and the offset flops) carried 90 to 280 fF (record "Metal fill
in the extraction"). ``make signoff`` runs ``make fill-bound`` and its
planted fault among the own checks, so a negative slack with the grounded
fill fails the own verdict, and the ECO stage repairs with the fill drawn
the same way (section 2).

In full-6 the ECO sized those drivers up. The worst path with the grounded
fill is again one of them (``offset_hot_q[3]`` of channel 0's window 0 to
``slot_x1[8]``, +0.165 ns), while the worst without fill starts at the
m_axi_wready input (+0.389 ns). The ECO's own extraction with the fill gave
+0.264 ns for the same database. It draws the fill of the routed database
before the repair, less the pieces that changed routes take, whereas ``make
fill-bound`` draws the fill that the GDS step made after the repair.

4. Hand-off views
=================

4.1 Views and read-back
-----------------------

``make views`` writes GDS, LEF, Liberty at the slow and fast corners,
netlists, SPEF and the macro's SDC into ``build/views/`` from the routed
database that ``VIEWS_ODB`` names (the ECO stage's by default). Apart from
the GDS, the views are built without fill. ``make read-back`` places the
macro from its views in a small die and checks its pins, obstructions,
antenna data and port timing. ``make density`` runs the kit's density rules
on the filled GDS (section 5.2). The views, how they are made and the
read-back's rules are given in the document "sandspit_yc integration",
sections 1 and 9.

4.2 Views comparison
--------------------

A chip that placed release 1.1 must be able to take a new release in its
place. ``make views-compare`` checks the LEF and Liberty in ``VIEWS``
(``build/views/`` by default) against release 1.1's, which are committed in
``views/release-1.1/``. It fails on any of the following:

* a change of the outline, or of a pin, its direction, use, layers or
  shapes;
* an obstruction on area that release 1.1 left free;
* a Liberty pin, timing arc or table that is missing or new.

Obstructions are compared as the union of their rectangles on each layer.
Changed table values, capacitances and limits are the new timing and are
only reported, as the largest change per port group at each corner. ``make
views-compare-fault`` plants three faults in copies of the reference (a pin
moved by one track, a pin renamed and a setup arc removed) and must see
exactly those fail.

Table 2 gives the largest change of the timing values per port group for
release 1.2 against release 1.1 (run full-6), at the slow corner with the
fast corner in parentheses.

.. list-table:: Table 2. Largest timing change per port group, release 1.2
   :header-rows: 1

   * - Ports
     - Pins
     - Arcs
     - Largest change, slow (fast)
   * - clocks
     - 2
     - 4
     - +0.009 ns, clk max_clock_tree_path (+0.005 ns)
   * - comp\_\*
     - 19
     - 38
     - +0.011 ns, comp_channel[0] hold (+0.005 ns)
   * - m_axi\_\*
     - 250
     - 277
     - -0.704 ns, m_axi_wdata[34] clock to output (-0.267 ns,
       m_axi_rdata[16] setup)
   * - resets
     - 2
     - 4
     - +0.004 ns, rst_n setup (+0.002 ns)
   * - s_axil\_\*
     - 106
     - 145
     - -0.633 ns, s_axil_wdata[29] setup (-0.263 ns)
   * - scan
     - 17
     - 28
     - -0.873 ns, scan_in[6] setup (-0.255 ns)
   * - ycc\_\*
     - 26
     - 26
     - -0.020 ns, ycc_y[5] clock to output (-0.007 ns)

Every largest change is a faster arc (lower clock to output or smaller
setup requirement) except for the small rises on the clock tree, comp\_\*
hold and rst_n setup.

5. Sign-off
===========

5.1 make signoff
----------------

``make signoff`` builds the design to GDS, repairs it after routing
(``make eco``) and runs ``signoff run signoff/sandspit_yc.toml`` on the
repaired database, in modes func, shift and capture at the slow and fast
corners. Beside that run it runs the sign-off power check a second time on
the bench's idle run, and the project's own checks, each with its planted
fault. ``gated-share`` and ``power-ratio`` read the sign-off run's activity
and power report, so they run after it. Table 3 gives the own checks.

.. list-table:: Table 3. Own checks of make signoff
   :header-rows: 1

   * - Check
     - Target
     - Limit
   * - Scan shift through every chain of the final netlist, capture at the
       input boundary flops
     - ``scan-shift``
     - every chain shifts back after its length, every probed flop
       captures its port
   * - Four-state reset simulation (Icarus), then channel 0 restarted while
       reads of its old lines are out under an 80-cycle read latency
     - ``reset-xcheck``
     - no control output unknown after reset, Y and C known in every
       result, at least one frame-store write accepted while a read of its
       address is out, run_q low 300 cycles after every channel is disabled
   * - The locked testbench on case ``reset_comb``, a run beyond the
       sign-off's twelve, on the RTL and on two planted faults
     - ``bench-extra``
     - BENCH PASS on the RTL, BENCH FAIL with the centre fbv or the
       demodulation sign read without its fill mask
   * - Frozen outline, starting utilization, keep-outs, pins, macros,
       chains
     - ``check-floorplan``
     - the frozen core, starting utilization at most 52.00%, the
       floorplan rules
   * - Clock insertion, spread and SRAM lead, one corner a session
     - ``check-clocks``
     - at most 2.7 ns, spread 1.0 ns, means within 0.1 ns, SRAM lead 0.5
       to 1.1 ns (slow)
   * - Share of flops whose clock stopped in the workload's activity,
       structural share beside it
     - ``gated-share``
     - at least 90%
   * - Standard-cell idle power against workload power
     - ``power-ratio``
     - at most 15%
   * - Hand-off views read back as a macro in a small die (after ``make
       views``)
     - ``read-back``
     - pins on the specified sides, obstructions and antenna data, port
       timing within 50 ps of the block's
   * - Hand-off LEF and Liberty against release 1.1's (after ``make
       views``)
     - ``views-compare``
     - same outline, pins and pin shapes, no obstruction on area that
       release 1.1 left free, no arc missing or new
   * - Timing with the metal fill drawn as one grounded net (section 3)
     - ``fill-bound``
     - every slack with the grounded fill at least 0, and the other
       conditions of section 3.1
   * - Antenna ratios of the filled GDS with the SRAMs' wires and gates,
       a diffusion counted only from the metal that joins it (section 5.3)
     - ``antenna-strict``
     - no metal ratio over 220 and none from 200 to 220 unlisted in the
       report, no via ratio over 20, no marker of another antenna rule

``make scan-shift-fault`` plants five faults in the final netlist: a
register skipped in chain 6, a cut scan input in chain 5, and three
capture faults outside those chains. It passes when exactly these are
caught. The bench judges no capture on a chain that does not shift back,
nor one whose pattern holds values of its cone on such a chain, since that
chain loaded other values: on run full-10's database, the capture checks
of 12 AXI4 master registers whose cones were held on the faulted chains failed under
the two chain faults alone.

``scripts/own_verdict.sh`` fails the target on any miss that
``signoff/pending`` does not list. Rows of the own checks use the target's
name as their key.

The four-state simulation clocks every gate with an unknown enable at
power-up, so it cannot see a bank whose gate lacks its reset term. Bench
run ``reset_core`` covers that case with rst_n in mid-traffic. AXI4 IDs have
no reset and are unknown until the first transfer of their channel. The
four-state check judges them only while their valid is high, since an ID is
payload of its address channel.

5.2 Density
-----------

The sign-off configuration runs without the kit's density rules. They run
in a configuration of their own (``signoff/sandspit_yc_density.toml``,
``make density``) on the filled GDS. Only the chip's TopMetal2 fill can meet
TM2.c, the kit's 25% global minimum on TopMetal2, because the block leaves
TopMetal2 empty. TM2.c is therefore listed in ``signoff/pending`` for the
density configuration. On full-6's GDS the density configuration, with the
kit's extra decks, marked TM2.c alone (record "Sixth full pass",
section 8).

5.3 Antennas across the SRAM edges
----------------------------------

The sign-off's antenna check reads the routed database, in which an SRAM
is its LEF alone, and leaves the SRAM's own wire out of the ratio of its
inputs (section 1). The kit's antenna deck reads the GDS with the SRAMs'
wires and gates, but it counts a gate as protected once any diffusion
joins its net, even through a metal above the one that it judges, so a
driver or diode that only a higher metal joins still protects the gate.
``make antenna-strict`` runs a copy of that deck, made at run time in its
work folder by the edit that the sign-off tool's closing notes for
ihp-sg13g2 give: a diffusion of more than 0.16 um^2 protects a gate only
from the first metal or via that joins them. ``scripts/antenna_strict.sh``
makes the copy, checks that each edit took, and runs it on the ECO
stage's filled GDS (``ANTENNA_GDS``); ``scripts/antenna_report.py`` judges
the markers into ``build/own/antenna/full/antenna.rpt``, one line per gate
with its worst cumulative ratio. A metal ratio over 220 fails; one from
200 to 220, which the same notes allow for this deck against the limit of
200, is listed as standing. A via ratio over 20, a marker of any other
antenna rule, a deck that did not reach its last rule or read no polygon,
and a missing report fail.

``make antenna-strict-fault`` writes three one-gate layouts
(``scripts/antenna_cases.py``): a gate with 600 times its area of Metal1
whose diffusion is joined only by Metal2 must fail on exactly that gate,
one at 210 must stand, and one whose diffusion is joined on Metal1 must
pass. The kit's deck without the edit passes the first.

6. Not checked and open
=======================

The following are open or were not checked:

* Antenna repair after detailed routing took three rounds of rerouting
  (255, 31 and 1 diodes, about 3,900 s of the route stage's 7,580 s in run
  full-4), and four in run full-8 (278, 52, 3 and 1 diodes, about 2,200 s
  of 5,387 s). A ratio margin of 50% in global routing's repair, up from 20%,
  changed little (159 nets over after detailed routing in full-4, against
  182 in full-3). The cause lies in how far the detailed routes depart from
  the global ones and is not found yet.
* The ECO round's antenna loop repairs and reroutes after its third check
  without a fourth, so a round can end with an antenna violation that only
  the next round or the sign-off sees (run full-7's round 1 had 1 net at
  its third check; round 2 ended at 0 and the sign-off's antenna check
  passed).
* The frozen pins were placed for release 1.1's cell placement. With them,
  placement of the recovered RTL gave +0.330 ns of placed setup (runs
  pins-1 and full-8), against +0.564 ns with free pins and release 1.2's
  +0.432 ns. Run full-8 routed it and signed off at +0.492 ns.
* The fast-corner clock match of run full-8 has 6 ps to spare: check-clocks
  reads the nominal extraction at both corners, where the ECO plans on
  the corner-scaled one (-0.104 against -0.094 ns at the fast corner).
* The floating fill's own effect on timing is not measured (section 3.1).
* The ECO judges register clock slew at the slow corner against 0.175 ns,
  a stand-in for the sign-off's 150 ps at the typical corner that rests on
  the slow-to-typical ratios of one run's pins (1.25 to 1.64, run
  full-10). A pin whose ratio is under 1.17 could pass the ECO and fail
  the sign-off. The clock tree stage does not judge that slew at all.
* In the clock tree stage, the timer's figures stayed unchanged or too
  fast right after a cell swap on a few long register nets (trials t21 to
  t31 of Clock power of release 1.3 and the tree trials); the cause is not
  found. Buffers whose loads span more than 300 um are not sized, and each
  sized buffer is checked again after the whole tree is estimated.
* TM2.c is not met by the block and is left to the chip (section 5.2).
* The route stage's antenna repair judges the SRAM inputs without the
  SRAMs' own wire; only the ECO's antenna passes scale their gate areas
  (section 2.1). Run full-11's routed base database had one SRAM input
  at 236.2 in the strict deck, which the ECO's first round repaired. An
  ECO stage that keeps its round 0 reroutes nothing and leaves such a net
  to ``make antenna-strict``.
* The diodes at the SRAM pins stand where legalization leaves them: after
  placement in run full-11, 1,898 SRAM pins and SRAM output loads had no
  diode of their net within 30 um, and the router joins a diode to its
  gate on a metal of its own choosing.
* The strict deck lets a ratio from 200 to 220 stand (section 5.3); in run
  full-11 four gates on two standard-cell scan nets stand at 200.2.
