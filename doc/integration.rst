.. ============================================================================
.. integration.rst  Integration notes of the sandspit_yc macro
.. ============================================================================

=====================================
sandspit_yc integration
=====================================

1. Macro
========

sandspit_yc is delivered as one hard macro in IHP SG13G2, routed on Metal1
to Metal5, with its supply pins on TopMetal1 and TopMetal2 left to the
chip. It holds eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and runs on two
clocks, core_clk at 115 MHz and lite_clk at half that rate. Its ports and
registers are specified in the sandspit_yc interface document.

In full-11 the block meets setup and hold at every corner, with a worst
setup slack of +0.461 ns at the slow corner and hold slacks of +0.187 ns
slow, +0.107 ns typical and +0.047 ns fast. No slew, capacitance or fanout
limit is violated. The design is signed off as release 1.5: ``make
signoff`` of 5378421 on full-11's build (every stage up to date) ended
SIGNOFF PASS with every own check passed, the strict antenna check on the
GDS among them, and ``signoff run --release`` of 149ec9a on it passed with
the lock and the record compared. Release 1.5 has the RTL of release 1.4
(full-10) with antenna diodes at the SRAM pins and at the loads of the
SRAM outputs.

Every figure below names its run. Unless a figure names full-11, it is
release 1.4's: the views of the sections below were described from the
ECO stage's routed database of full-10, the tenth full pass, and its
filled GDS. ``make signoff`` built full-11's views, read them back
(``make read-back``) and compared them with release 1.1's (``make
views-compare``), all passing; their sizes, port timing and density
tables are not restated here. Run full-1 is the first full pass.

``make views`` builds the hand-off views into ``build/views/`` from one
routed database, given by ``VIEWS_ODB`` (by default the ECO variant's
``6_final.odb``, any other variant's as well), and the filled
``6_final.gds`` beside it. Table 1 lists the views with their sizes in
full-10.

================================  ==========================================  ========
File                              Content                                     Size
================================  ==========================================  ========
sandspit_yc.gds                   layout with Activ and metal fill            115.6 MB
sandspit_yc.lef                   abstract: outline, pins, obstructions,      219 kB
                                  antenna data
sandspit_yc_slow_1p08V_125C.lib   timing model, slow corner, max RC           310 kB
sandspit_yc_fast_1p32V_m40C.lib   timing model, fast corner, min RC           310 kB
sandspit_yc.v                     netlist without supply pins                 10.1 MB
sandspit_yc.pg.v                  netlist with VDD and VSS                    11.9 MB
sandspit_yc_rcmax.spef            parasitics, max RC (slow corner)            74.0 MB
sandspit_yc_rcmin.spef            parasitics, min RC (fast corner)            74.0 MB
sandspit_yc.sdc                   port constraints and clocks, func mode      23 kB
================================  ==========================================  ========

The GDS, netlists and parasitics are built and never committed. Should the
LEF and Liberty models be committed for a release, for example under
``views/``, a ``[[rebuilt]]`` entry in the sign-off configuration for each
(``committed = "views/sandspit_yc*.lib"``, ``built =
"build/views/sandspit_yc*.lib"``, and the same for the LEF) makes every
sign-off run compare them with a fresh build, Liberty figures within 1% or
0.5 ps.

2. Outline and placement
========================

2.1 Outline
-----------

The outline is the block's die, 2458.56 by 1644.30 um (4.043 mm^2), with
its origin at the lower left corner. The core is 2438.40 by 1629.18 um,
inset by 10.08 um at the sides and 7.56 um at top and bottom, and the SRAMs
stand in pairs in its four corners.

2.2 Orientations and keep-out
-----------------------------

The pin sides of Section 3 hold in R0. The LEF states ``SYMMETRY X Y``, so
MX, MY and R180 are legal and mirror the sides. R90 and R270 are not,
because the TopMetal1 supply pins run upright and must cross the chip's
horizontal TopMetal2 straps. The macro is placed on the 5 nm manufacturing
grid. The chip places no standard cell within 10 um of the outline, so
that every edge pin can be reached on its own layer.

2.3 Routing over the block
--------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, less
each pin and the spacing of its layer around it. TopMetal2 is free for the
chip's supply straps, signals and fill. The chip's own fill must not enter
the outline below TopMetal2.

2.4 Fill and density
--------------------

The block is filled at least 3 um inside its outline, so the chip's metal
outside the outline meets every fill spacing rule. The kit's filler fills
Metal1 to Metal5 and TopMetal1 at its batch settings, and Activ and GatPoly
with every cell and 1.1 um around it kept clear. Pieces of 1 to 5 um are
then cut to the room that the kit's squares leave on Activ and Metal1 to
Metal5, 0.42 um from metal, pins and other fill. On Metal4 and Metal5 they
keep 1 um from the kit's squares, because filling the kit's 2 um lanes as
well takes Metal5 over its 60% maximum. The SRAMs are kept free of fill on
Metal1 to Metal4, which they draw themselves, and TopMetal2 holds no fill.
Table 2 gives the density of each layer over the outline of full-10's GDS,
as the kit's density rules measure it, and the range over the 800 um
windows of the fill script's own tally, which covers Metal1 to Metal5.

==========  ========  ==================  ==============  ===========
Layer       Density   Windows             Rule            Run
==========  ========  ==================  ==============  ===========
Activ       35.88%                        35% to 55%      full-10
GatPoly     22.56%                        at least 15%    full-10
Metal1      47.11%    43.90% to 51.39%    35% to 60%      full-10
Metal2      37.66%    31.53% to 40.13%    35% to 60%      full-10
Metal3      43.07%    35.58% to 45.65%    35% to 60%      full-10
Metal4      43.39%    41.77% to 44.65%    35% to 60%      full-10
Metal5      47.00%    43.56% to 50.71%    35% to 60%      full-10
TopMetal1   31.99%                        25% to 70%      full-10
TopMetal2   0.00%                         25% to 70%      full-10
==========  ========  ==================  ==============  ===========

On full-10's GDS the kit's density deck marks TM2.c alone, and the kit's
extra decks that ran with it found no marker (``make density`` at
4a8672a). The global rules are judged on the whole chip, and the block
holds no TopMetal2, so only the chip's TopMetal2 fill can meet TM2.c. No
window is marked on any layer, against the window rules of 25% to 65% on
Activ and 25% to 75% on Metal1 to Metal5. On full-10's filled GDS the
sign-off's DRC found no marker under the kit's 862 rules, and its LVS
compared 183,001 instances, 61,281 nets and 425 ports with no open, short
or port fault (full-10). Both read the SRAMs as black boxes.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a 0.20 by 0.72 um rectangle on the outline, on Metal2
at the north and south edges and on Metal3 at the west and east edges, in
the gaps between the SRAM pairs. Table 3 gives the pins by interface.

======================================  ======  ======  =====
Interface                               Side    Layer   Pins
======================================  ======  ======  =====
Composite input (comp\_\*)              west    Metal3  19
Y/CbCr output (ycc\_\*)                 east    Metal3  26
AXI4 master (m_axi\_\*)                 north   Metal2  250
AXI4-Lite slave (s_axil\_\*)            south   Metal2  106
clk, lite_clk, rst_n, lite_rst_n, irq   south   Metal2  5
scan_en, scan_in, scan_out              south   Metal2  17
======================================  ======  ======  =====

clk and lite_clk stand within 20 um of the middle of the south edge.

3.2 Antenna data
----------------

Each signal pin carries the gate area of the cells that it drives inside,
the diffusion area of its driver and antenna diodes, and the metal and cut
area of its own routing inside, by layer. The chip's antenna check counts
its wire to the pin against these. The 14 inputs that the logic never
reads have no gate area.

3.3 Supply pins
---------------

VDD and VSS are vertical TopMetal1 straps 2.20 um wide, alternating at a
pitch of 75.60 um and running from 7.34 to 1636.96 um in y: 32 VDD and 33
VSS shapes. The chip joins them from TopMetal2 straps through TopVia2, for
example by a macro grid with ``add_pdn_connect -layers {TopMetal1
TopMetal2}``. The SRAMs' VDD! and VDDARRAY! are on VDD inside the block.

4. Power
========

4.1 IR drop
-----------

The static drop from the chip's bumps to any cell must stay within 3% of
the supply. The block's share is 1% (12 mV at 1.20 V), and the chip's grid
and package up to the block's TopMetal1 pins have the other 2%. Table 4
gives the block's own drop, fed at every TopMetal1 pin shape, at the
workload's power at the typical corner.

======  ========  ======  ===========
Net     Drop      Share   Run
======  ========  ======  ===========
VDD     0.18%     1%      full-10
VSS     0.18%     1%      full-10
======  ========  ======  ===========

The block's sign-off run holds each net to 3% by itself, as its locked
limits give it.

4.2 Power
---------

Table 5 gives the power at the typical corner (1.20 V, 25 C) with
extracted parasitics, on the testbench's workload (four PAL channels) and
on its idle run (every channel disabled, the block drained).

===================  ==========  ========  ===========
Run of the bench     Total       SRAMs     Run
===================  ==========  ========  ===========
workload             40.955 mW   6.840 mW  full-10
idle                 1.467 mW    0.003 mW  full-10
===================  ==========  ========  ===========

The root clock gates stop every tree below them when all channels are
disabled, and idle standard-cell power is 4.29% of the workload's in full-10,
against the block's limit of 15% (full-1, before the root gates: 42.2%).

5. Clocks
=========

Both clocks enter at the south edge and are buffered inside the block.
lite_clk is core_clk divided by two in the chip's clock generator, and each
rising edge of lite_clk reaches its pin together with a rising edge of
core_clk at the clk pin. Table 6 gives the insertion delay from each pin to
the registers: the mean late arrival over the registers, with 5% derates,
and the range that the Liberty models give as ``min_clock_tree_path`` and
``max_clock_tree_path``, without derates, for the chip's clock tree to
balance against.

==========  ======  ==================  =====================
Clock       Corner  Mean (full-10)      Model range (full-10)
==========  ======  ==================  =====================
core_clk    slow    2.172 ns            1.375 to 2.532 ns
lite_clk    slow    2.178 ns            2.036 to 2.172 ns
core_clk    fast    1.006 ns            0.615 to 1.114 ns
lite_clk    fast    0.928 ns            0.834 to 0.888 ns
==========  ======  ==================  =====================

The paths between the clocks bound the skew between the two clock pins.
Table 7 gives the skew that they allow, lite_clk later counted positive,
on top of the block's own clock uncertainty.

==========  ===================  ===========
Corner      lite_clk against     Run
            clk at the pins
==========  ===================  ===========
slow        -0.621 to +0.514 ns  full-10
fast        -0.124 to +0.226 ns  full-10
==========  ===================  ===========

6. Resets
=========

Both resets are active low, synchronous to their own clock and registered
at the boundary, so a domain enters and leaves reset one cycle of its clock
after its port. Each is a timed input with the budget of Section 7.

rst_n alone resets the core domain. The AXI4 master and ycc_valid take the
port directly, so every AXI4 valid and ready output and ycc_valid are low
from the first rising edge of clk at which rst_n is low, and rst_n serves as
ARESETn of the DRAM controller's port. comp_valid is ignored. The pipeline,
the input buffer, the frame-store state, the channel shadows and the
counters are cleared, and the SRAM contents are kept. The registers on
lite_clk keep their values. The composite port register runs through
reset, so a sample in the first cycle after rst_n rises is taken.

lite_rst_n alone returns every register to its reset value, which disables
all channels. The AXI4-Lite valid and ready outputs and irq take the port
directly, together with the registered reset, so they are low from the
first rising edge of lite_clk at which lite_rst_n is low, and a write
whose handshake falls on that edge is not taken. Samples already accepted
finish with their shadow settings, so no frame-store address moves.

Both together leave the block idle with every channel disabled, and each
domain leaves reset one cycle of its own clock after its port. No
composite sample is accepted until a channel is enabled over AXI4-Lite.

7. Port timing
==============

Every port is registered at the boundary. The budgets of Table 8 count from
the mean clock arrival at the block's registers: an input may change up to
the given delay after that arrival, and an output is valid that long before
the next edge. Minimum delays are 0. Inputs are driven by sg13g2_buf_2,
the clocks by sg13g2_buf_8, and outputs drive 20 fF.

==========================  ==========  ========  ========  ========
Ports                       Clock       Input     Output    Shift
==========================  ==========  ========  ========  ========
comp\_\*                    core_clk    3.50 ns             20 ns
ycc\_\*                     core_clk              3.90 ns   20 ns
m_axi\_\*                   core_clk    4.70 ns   4.70 ns   20 ns
s_axil\_\*                  lite_clk    8.70 ns   8.70 ns   20 ns
rst_n                       core_clk    4.35 ns             20 ns
lite_rst_n, irq             lite_clk    8.70 ns   8.70 ns   20 ns
scan_in, scan_out 0 to 6    core_clk    4.35 ns   4.35 ns   20 ns
scan_in, scan_out 7         lite_clk    8.70 ns   8.70 ns   20 ns
==========================  ==========  ========  ========  ========

``sandspit_yc.sdc`` holds these budgets resolved against the clock pins.
Each delay adds the clock arrival at the register nearest the mean, the
slow corner's in ``-max`` and the fast corner's in ``-min``. It holds func
mode, with scan_en at 0.

Table 9 gives the block's worst slack at the ports of each interface in
func mode, setup at the slow corner and hold at the fast one.

==============  ==========  ==========  ===========
Ports           Setup       Hold        Run
==============  ==========  ==========  ===========
comp\_\*        1.347 ns    0.093 ns    full-10
ycc\_\*         2.204 ns    0.305 ns    full-10
m_axi\_\* in    0.423 ns    0.068 ns    full-10
m_axi\_\* out   2.148 ns    0.105 ns    full-10
s_axil\_\* in   3.563 ns    0.052 ns    full-10
s_axil\_\* out  7.479 ns    0.177 ns    full-10
rst_n           0.668 ns    0.187 ns    full-10
lite_rst_n      2.873 ns    0.222 ns    full-10
irq             7.517 ns    0.262 ns    full-10
scan_in         2.348 ns    0.082 ns    full-10
scan_out        2.095 ns    0.145 ns    full-10
==============  ==========  ==========  ===========

In full-10 every port meets setup and hold at both corners. The 14 inputs
that the logic never reads are left out.

The Liberty models hold the arcs of func and shift together, since scan_en
is free when they are written, and the chip holds scan_en by case analysis
in each mode. Their setup and hold arcs carry the block's 5% derates. Their
clock-to-output arcs are not derated and take the chip's derates as its own
cells do. Table 10 gives the models' largest setup and hold arcs and their
clock to output at 20 fF, by interface.

==============  ======  ========  ========  ==================
Ports           Corner  Setup     Hold      Clock to output
==============  ======  ========  ========  ==================
comp\_\*        slow    0.962     1.586
comp\_\*        fast    0.190     0.740
ycc\_\*         slow                        2.803 to 3.787
ycc\_\*         fast                        1.211 to 1.545
m_axi\_\*       slow    1.074     1.776     2.400 to 3.587
m_axi\_\*       fast    0.339     0.775     1.031 to 1.464
s_axil\_\*      slow    2.645     1.747     2.653 to 3.009
s_axil\_\*      fast    0.906     0.721     1.089 to 1.202
rst_n           slow    0.765     1.670
rst_n           fast    0.218     0.740
lite_rst_n      slow    3.338     1.341
lite_rst_n      fast    1.174     0.550
irq             slow                        2.944 to 2.991
irq             fast                        1.190 to 1.205
scan\_\*        slow    5.744     1.683     2.586 to 3.882
scan\_\*        fast    1.831     0.750     1.089 to 1.613
==============  ======  ========  ========  ==================

All figures are in ns, from full-10. The largest scan setup arc is scan_en's
to the clock gates, which shift mode alone times.

8. Test
=======

8.1 Scan
--------

Scan is full scan with synchronous reset, in eight chains from scan_in[7:0]
to scan_out[7:0], stitched in layout. Table 11 gives the chains.

=======  ==========  ==================  ===========
Chain    Clock       Flops               Run
=======  ==========  ==================  ===========
0 to 6   core_clk    1,670 to 1,671      full-10
7        lite_clk    122                 full-10
=======  ==========  ==================  ===========

Shift runs with scan_en at 1 and both clocks at 40 ns (25 MHz). Every
chain shifts back after exactly its length on the final netlist (full-10).
The clock gates pass the clock while scan_en is high. Capture runs at the
functional clocks with scan_en at 0. In 13 capture patterns on the final
netlist, all 231 input boundary flops capture both values of their port
(full-10).

8.2 SRAM test pins
------------------

No SRAM test pin reaches a port. In each SRAM, A_BM[63:0] and A_DLY are
tied high, and A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
A_BIST_ADDR, A_BIST_DIN and A_BIST_BM are tied low. The BIST port is thus
unused and the arrays are tested only through the logic. The registers at
A_DOUT are scan flops like every other.

9. Views and read-back
======================

9.1 How the views are made
--------------------------

The GDS is the flow's stream of the routed database with the fill of
Section 2.4. The kit's filler fills only inside a seal ring, so a temporary
ring frames the outline 3 um inside it and is removed afterwards, with the
filler's TopMetal2 fill.

The abstract is write_abstract_lef's with two changes. Its obstructions,
which cover every pin, are cut back by each pin and the spacing of its
layer around it, and each signal pin gets the antenna areas of Section 3.2
from the cells' LEF and the routed database.

Each Liberty model is written by write_timing_model in an openroad session
of its own, with that corner's Liberty alone and the block's parasitics at
that corner's RC. The SDC is the block's own in func mode with scan_en left
free. Its drivers and loads are left out, since write_timing_model would
count a driver into every arc and add the load to every table point, and
each input takes instead the slew that its driver gives it at sign-off.
write_timing_model leaves out the derates, so the setup and hold arcs of
each input are moved by the derates' share of that input's worst path at
that corner. The supply ports become ``pg_pin`` groups, and the area is
the outline's.

The parasitics are extracted once with the kit's OpenRCX rules and the
technology LEF's cut resistances. The capacitance unit of the max RC file
is 1.12 pF and that of the min RC file 0.88 pF, the spread of the kit's
other extraction sets, as at sign-off.

9.2 Read-back
-------------

``make read-back`` reads the views in a fresh openroad session for each
corner, with the macro in a die 100 um larger on every side. The macro is
placed off every grid and snapped by place_macro. The check then requires
the following:

* the macro on the manufacturing grid, inside the core, at its outline;
* the same signal pins and directions in the LEF, the Liberty model and the
  netlist;
* every signal pin on the side that Table 3 gives and on Metal2 to Metal5,
  VDD and VSS on TopMetal1 alone;
* obstructions on Metal1 to TopMetal1, none on TopMetal2, and no pin under
  an obstruction of its layer;
* antenna data on every pin that a model arc starts or ends at;
* this corner's side of the port delays in the macro's SDC;
* the setup and hold slack at every port of a top level that reads the
  model, the corner's resolved port delays and 5% derates, within 50 ps of
  the block's own slack at that port at that corner.

The 50 ps cover the driver of each pin, which sees the pin's capacitance as
one load at the top level and as a routed net in the block. In full-10 the
largest difference was 37 ps at the slow corner and 26 ps at the fast one,
both at rst_n on core_clk. ``make read-back-fault`` moves comp_data[0] to
the east edge and delays ycc_valid's clock to output by 1 ns, and passes
only if these are caught and nothing else is.

10. Not checked
===============

The following are open or were not checked:

* TM2.c: TopMetal2 holds no fill, so its 25% global minimum can be met
  only by the chip's TopMetal2 fill.
* The inside of the SRAMs, which the DRC and LVS read as black boxes.
* The chip's antenna check with the abstract's antenna data, and a
  chip-level LVS with the netlist with supply pins.
* Timing in shift and capture modes through the models at the chip. The
  models hold the shift arcs, and the read-back compares func mode only.
* The models hold no power, and no typical-corner model is written.
* The parasitics, the timing and the models leave out the Activ and metal
  fill, which is in the GDS alone. Metal1 and Metal2 fill lie 0.42 um from
  cell pins and routes in the logic. With the metal fill drawn as one
  grounded net, a bound from above, setup at the slow corner falls from
  +0.423 to +0.312 ns, on the path from m_axi_wready to the frame store's
  write gate, and hold stays met (+0.049 ns at the fast corner). Output
  setup at the slow corner falls from +2.095 to +1.974 ns. The views were
  not built with fill. A chip whose extraction includes the floating fill
  should expect slacks between the two figures: the block's own paths at
  the slow corner between +0.423 and +0.312 ns, and hold at the fast
  corner between +0.042 and +0.049 ns (run full-10, ``make
  fill-bound``). Release 1.1 fell to -0.359 ns of setup the same way (run
  fill-bound-1).
* Crosstalk and current density at the boundary.
