# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

![Routed layout, run full-6](doc/images/layout.png)

The design is signed off at 115 MHz. Release 1.2 is run full-6, a `make
signoff` from a clean checkout with an empty build folder, and `signoff run
--release` on the same build passed with 30 checks, the lock and the record
among them. Setup is met at every corner with +0.389 ns at the slow one,
hold with +0.043 ns at the fast one, and there is no slew, capacitance or
fanout miss. With the metal fill drawn as one grounded net, its upper
bound, setup keeps +0.165 ns at the slow corner and hold +0.050 ns at
the fast one (`make fill-bound`). Full-6's own loop failed `fill-bound` on
two faults of its script, fixed in 9b75c2c and ddc385a. `make signoff` of
b401f8d on full-6's build (every stage up to date) then ended SIGNOFF PASS
and own-verdict PASS with the same figures, and `signoff run --release` of
b401f8d on that build passed again with 30 checks (record "Sixth full
pass", section 7). Release 1.1 (run full-4) met setup by
+0.199 ns without the fill and missed it by 0.359 ns with the grounded
fill; release 1.0 (run full-3) missed setup by 0.484 ns and was not signed
off.

## Targets and results

Figures are from run full-6 unless a row names another. Its stages are
those of commit 05073eb (RTL of 6f1779f), and the record "Sixth full pass"
is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | met: WNS +0.389 ns in func and capture at the slow corner, +1.677 ns typical, +2.412 ns fast; shift +15.309 ns; TNS 0 everywhere | full-6 sign-off |
| Hold | 0 | met: +0.139 ns slow, +0.086 ns typical, +0.043 ns fast, in every mode | full-6 sign-off |
| Setup and hold with the metal fill grounded | 0 (own bound) | met: setup +0.165 ns in func and capture at the slow corner, +1.620 ns typical, +2.385 ns fast, shift +15.142 ns; hold +0.142 ns slow, +0.089 ns typical, +0.050 ns fast (release 1.1: setup -0.359 ns slow in run fill-bound-1) | full-6 fill-bound |
| Slew, capacitance, fanout | Liberty and SDC | no miss at any corner | full-6 sign-off |
| DRC, LVS | clean | DRC clean on the filled GDS under the kit's 862 rules (density not checked by the sign-off configuration); LVS clean | full-6 sign-off |
| Routing | no violation | 0 after detailed routing and after the ECO, 0 antenna violations | full-6 |
| Static IR drop | at most 3% | 0.15% (1.80 mV worst) | full-6 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.241 ns, max 2.610 ns; lite_clk mean 2.294 ns, max 2.315 ns (slow) | full-6 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.052 ns apart (slow), 0.058 ns (fast) | full-6 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.746 to 0.809 ns (slow); 0.317 to 0.358 ns at the fast corner | full-6 check-clocks |
| Idle power | at most 15% of workload, standard cells | 3.66% (1.509 of 41.224 mW in standard cells) | full-6 power-ratio |
| Gated flops | at least 90%, from activity | 97.13% in the workload (11,547 of 11,888 flops); 99.80% behind a gate by structure | full-6 gated-share |
| Power, workload | none | 48.065 mW at the typical corner, 6.840 mW of it in the SRAMs | full-6 sign-off |
| Metal density | the kit's rules | every density rule met but TM2.c, which TopMetal2 left to the chip misses: Activ 36.51%, Metal1 to Metal5 36.96% to 46.63%, lowest window 30.05% (Metal2); TopMetal2 is left to the chip | full-6, make density at b401f8d |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | full-6 sign-off, bench run `workload` |
| Workload cycles | at most 100,000 | 88,337 | full-6 sign-off, bench run `workload` |
| Input load | at least 61.6% | 61.68% | full-6 sign-off, bench run `workload` |
| Input buffer peak | 64 entries | 1 | full-6 sign-off, bench run `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | full-6 sign-off, bench runs |
| Outline | frozen, 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-6 floorplan |
| Starting utilization | 52%, from which the outline was set at the RTL freeze | 51.9% at the freeze (860,097 um^2 of cells and 1,200,819 um^2 of SRAMs in the frozen core); 53.4% at the same outline since the changes after the freeze (922,065 um^2 of cells), a deviation of 1.4 points caused by the root clock gates, the filter-bank reset and the per-lane window selects (specification section 10); 64.5% after routing | full-1 floorplan, full-6 |
| Planned size | about 32,000 cells | 41,417 logic cells and 11,888 flops after synthesis; 68,034 cells after the ECO | full-6 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90.0% (four survivors, see open items) | full-6 sign-off |
| Coverage | 90% lines and branches | 99.65% lines, 98.93% branches, no exclusion | full-6 sign-off |
| Scan | 8 chains, no chain across a clock | 8 chains shift back on the final netlist; all 231 input boundary flops capture both values of their port, in 13 patterns | full-6 scan-shift |

## Open items

- Antenna repair after detailed routing took three rounds of rerouting
  (255, 31 and 1 diodes, about 3,900 s of the route stage's 7,580 s). A
  ratio margin of 50% in global routing's repair, up from 20%, changed
  little (159 nets over after detailed routing, against 182), so the cause
  lies in how far the detailed routes depart from the global ones and is
  not found yet.
- Only the chip's TopMetal2 fill can meet TM2.c, the kit's 25% global
  minimum on TopMetal2, since the block leaves TopMetal2 empty. It is
  listed in `signoff/pending` for the density configuration
  (`signoff/sandspit_yc_density.toml`, `make density`). The sign-off
  configuration runs without density. On full-6's GDS the density
  configuration, with the kit's extra decks, marked TM2.c alone (record
  "Sixth full pass", section 8).
- The metal fill is in the GDS alone, so the extraction and the sign-off's
  timing leave out its coupling to the routes (fill keeps 0.42 um from
  them). Written into the database as fill objects it is still not
  extracted. `make fill-bound` draws it as one grounded net, which bounds
  its effect on setup from above: release 1.2 (run full-6) keeps +0.165 ns
  of setup at the slow corner that way, against +0.389 ns without fill
  (release 1.1 fell from +0.199 to -0.359 ns). The floating fill's own
  effect lies between the two and is not measured. The grounded fill does
  not bound hold: it also raises the capacitance of clock nets and so moves
  hold either way, and the fast corner's hold with it (+0.050 ns on full-6,
  +0.043 ns without) is a measurement, not a bound. The hand-off views are
  built without fill.
- Release 1.2's own verdict comes from `make signoff` of b401f8d on run
  full-6's build with every stage up to date, not from an empty build
  folder: full-6's own loop, from empty, failed `fill-bound` on faults of
  its script (record "Sixth full pass", sections 5 to 7).
- insert_buffer numbers buffers and nets from one counter, so the clock-tree
  stage can leave a buffer with the name of a net (root_delay36599 and
  root_delay36600 after the tree of run full-3). Verilog refuses such a
  netlist. The ECO stage renames those nets before anything else, so the
  final netlist and the views are clean. The base variant's routed
  database keeps them, so `make scan-shift` runs on the ECO's database and
  not on that one.
- The four-state simulation clocks every gate with an unknown enable at
  power-up, so it cannot see a bank whose gate lacks its reset term; bench
  run `reset_core` covers that with rst_n in mid-traffic.
- AXI4 IDs have no reset and are unknown until the first transfer of their
  channel. The four-state check judges them only while their valid is high,
  since an ID is payload of its address channel.
- Four mutants survive. Three have a written argument that no port
  sequence tells them from the design, and the comb2d one changes only
  power:
  - The stall register without its reset (`core_reset_n` stuck at 1 in
    u_stall) loads the frame store's waiting and request terms instead of 0.
    Whenever the registered reset is low, the frame store has been in reset
    since the edge before, so both terms are 0 and the register takes 0 in
    every reset cycle either way, also in a one-cycle rst_n during a stall.
    Traced in every cycle of the `reset_core`, `stalls`, `overflow` and
    `reset_lite` runs, stall_q is the same in both.
  - The line buffer's `fetch_start` stuck at 0 keeps the moves that a
    disable or lite_rst_n left listed, and runs them after the restart. They
    write only word W, the old line's last word, and end before any stored
    word 1 or later. After a restart a line is read at word W only if it
    stored word W itself, which rewrites word W of every older line. The
    `settings` case and the lite_rst_n restart of the gating sequence run
    stale moves, and every result stays exact.
  - The comb2d work term stuck at 1 keeps the root gates open, which changes
    power and no output; the bench cannot see it at the ports.
  - The frame store's work term 'fetch_valid || reserve_count != 0 ||
    m_axi_awvalid || m_axi_wvalid' stuck at 0 never changes run_q, because
    each of its parts holds only in cycles in which another work term
    holds as well. The line buffer keeps its own fetch_valid with the same
    load and stall, behind a root gate with the same enable, and the frame
    store is in reset whenever the line buffer is, so the line buffer's
    copy is set whenever the frame store's is. An AXI4 write valid
    belongs to the newest write, which cannot have its response yet,
    because AXI4 answers a write only after its address and its data are
    taken and rst_n resets the DRAM controller as well (specification 2.2).
    The count of unanswered writes is then at least 1. A reserved word is
    either in the fetch stage, where fetch_valid is set, or ready in the
    writer queue. A ready word waits only behind a write valid or at the
    limit of 255 writes, and it is issued in the first cycle in which
    neither holds it. With no write valid and no unanswered write, the head
    word can therefore be ready only in the cycle after its push, and the
    line buffer's slot_valid is set in that cycle. Reads in flight are a
    work term of their own and are not part of the mutated term. A
    monitor of the term, attached for one trial and not kept in the
    repository, never saw it hold alone in the twelve bench runs, nine
    more with random ready and latency, and a case with WREADY held low
    while every channel was disabled (415 cycles with words reserved and a
    write valid). The mutant passed all of these runs. The argument leaves
    out only a DRAM controller that breaks AXI4 with a write response before
    the write's address or data is taken.
- The restart case (Table 8 of the interface) passes in both read orders,
  and so does the four-state restart phase, but neither fails when the read
  buffer's discard at a channel start is removed (a trial on a copy of the
  RTL, not kept): the words it discards are freed at later line starts,
  before the new frame fetches anything. That the read order is free rests
  on the traces of the two orders, in which only the three read beats of
  the met words differ, and on specification 7.6.
- The cell count is 29% over the planned 32,000 after the changes after
  freeze (reset of the filter banks and the per-lane selects).

## Release 1.2

Release 1.2 is the commit that brings this section, with the run record
"Sixth full pass" (`runs/full6.rst`). Its run, full-6, is `make signoff
NUM_CORES=14` from a clean checkout with an empty build folder, whose
stages are those of 05073eb (RTL of 6f1779f, as release 1.1). It differs
from release 1.1 in the ECO stage alone: the base stages built the same
routed database as full-4 and full-5, and the ECO now repairs and judges
with the metal fill drawn as one grounded net. The sign-off's verdict
is SIGNOFF PASS, in `make signoff`'s run (28 checks passed; in the clone the
lock had no locked files to compare, and `--record` renewed the record) and in
`signoff run --release` on the same build (30 checks, the lock and the
record among them). `make signoff`'s own verdict failed on `fill-bound`
alone, a fault of its script. `make signoff` of b401f8d, which holds the
fixes, then ran on the same build with every stage up to date and ended
SIGNOFF PASS and own-verdict PASS, and `signoff run --release` of b401f8d
on that build passed with 30 checks (the record's section 7). Its views
were built by `make views` from the ECO stage's database of full-6 and
read back by `make read-back`.

| View | File | Size |
|---|---|---|
| GDS with fill | `sandspit_yc.gds` | 121.5 MB |
| LEF abstract | `sandspit_yc.lef` | 218 kB |
| Liberty, slow and fast | `sandspit_yc_slow_1p08V_125C.lib`, `sandspit_yc_fast_1p32V_m40C.lib` | 310 kB each |
| Netlist, without and with supply pins | `sandspit_yc.v`, `sandspit_yc.pg.v` | 10.7 MB, 12.8 MB |
| SPEF, max RC and min RC | `sandspit_yc_rcmax.spef`, `sandspit_yc_rcmin.spef` | 80.9 MB each |
| SDC for the chip | `sandspit_yc.sdc` | 23 kB |

`make views-compare` found that release 1.2 can replace release 1.1: the
outline, the 425 pins with their directions, layers and shapes and the
obstructions are the same, and no Liberty pin, arc or table is missing or
new. Antenna figures changed on 8 of the 409 pins that carry them. The
timing values moved as the table below gives, largest change per port
group at the slow corner (fast corner in parentheses); capacitances moved
by at most 0.056 pF (m_axi_wdata[43], lower).

| Ports | Pins | Arcs | Largest change, slow (fast) |
|---|---|---|---|
| clocks | 2 | 4 | +0.009 ns, clk max_clock_tree_path (+0.005 ns) |
| comp_* | 19 | 38 | +0.011 ns, comp_channel[0] hold (+0.005 ns) |
| m_axi_* | 250 | 277 | -0.704 ns, m_axi_wdata[34] clock to output (-0.267 ns, m_axi_rdata[16] setup) |
| resets | 2 | 4 | +0.004 ns, rst_n setup (+0.002 ns) |
| s_axil_* | 106 | 145 | -0.633 ns, s_axil_wdata[29] setup (-0.263 ns) |
| scan | 17 | 28 | -0.873 ns, scan_in[6] setup (-0.255 ns) |
| ycc_* | 26 | 26 | -0.020 ns, ycc_y[5] clock to output (-0.007 ns) |

Every largest change is a faster arc (lower clock to output or smaller
setup requirement) except for the small rises on the clock tree, comp_*
hold and rst_n setup. The LEF and both Liberty files of release 1.1 stay
in `views/release-1.1/` as the reference.

## Release 1.1

Release 1.1 is the commit that brings this section, with the run record
"Fourth full pass" (`runs/full4.rst`). Its run, full-4, is the `make
signoff` from a clean checkout whose stages are those of 417ecf0. It is
signed off: SIGNOFF PASS, own-verdict PASS, and `signoff run --release`
passed on the same build (at d9817ad, which adds only the renewed
`runs/signoff.csv`). The release run leaves the kit's extra DRC decks out
for a block of over 10,000 cells; the sign-off run of `make signoff` ran
them on the filled GDS and found no marker. Its views were built by `make views` from the ECO
stage's database of full-4 and read back by `make read-back`. Table sizes
are in decimal units.

| View | File | Size |
|---|---|---|
| GDS with fill | `sandspit_yc.gds` | 121.1 MB |
| LEF abstract | `sandspit_yc.lef` | 218 kB |
| Liberty, slow and fast | `sandspit_yc_slow_1p08V_125C.lib`, `sandspit_yc_fast_1p32V_m40C.lib` | 310 kB each |
| Netlist, without and with supply pins | `sandspit_yc.v`, `sandspit_yc.pg.v` | 10.7 MB, 12.7 MB |
| SPEF, max RC and min RC | `sandspit_yc_rcmax.spef`, `sandspit_yc_rcmin.spef` | 80.5 MB each |
| SDC for the chip | `sandspit_yc.sdc` | 23 kB |

Release 1.0 was run full-3 (`runs/full3.rst`), which missed setup at the
slow corner and was not signed off.

`make signoff` or `make views` builds them into `build/views/`. The LEF and
both Liberty files are committed, compressed, in `views/release-1.1/` as
the reference for later releases. The GDS, netlists and SPEF are not
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | cases that `tests/cases/gen_cases.py` writes (generated, committed with the generator) |
| `tb/` | self-checking testbench and AXI4 DRAM model |
| `constraints/` | SDC by mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | floorplan check, fault demonstrations, stage stamps, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
| `views/release-1.1/` | release 1.1's LEF and Liberty, the reference of `make views-compare` (generated by `make views`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, OpenROAD, Verilator, Python 3 and KLayout's Python module, as
installed on the build machine.

## Test command

    make ci

It runs the model's self-test, checks that the committed cases are what the
generator writes, runs the four-state reset simulation (Icarus), runs `signoff run signoff/sandspit_yc.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement, the floorplan check with its planted fault, the flow's own stop
checks with their planted faults, `signoff run --early` on the placed database,
and the scan shift simulation through all eight chains of the placed
netlist. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds` (with metal fill), `make eco`, `make check-floorplan`,
`make signoff-early`, `make scan-shift` and `make reset-xcheck`. `build/` may
be a link to a folder elsewhere; every stage is redone when the content of
its inputs changes.

## Repair after routing

    make eco

The ECO stage takes the routed database (`6_final.odb` of the base
variant) into a flow variant of its own, `eco`, and repairs it in rounds.
Each round reads the parasitics of the sign-off's extraction at the slow
and fast corners, with the metal fill of the routed database's filled GDS
drawn as one grounded net (as `make fill-bound` draws it, less the pieces
that a changed route or a new cell takes), so that setup and hold are
repaired and judged with the fill's capacitance; nets that a repair changes are
estimated from placement with the wire capacitance raised by 8%, the share that
the grounded fill added in run fill-bound-1. Placement estimates can miss a
net's route by far (the worst path of run full-5 looked 1.6 ns better on
them than extracted), so before any other edit the round sizes up, on the
extracted loads with the fill, every driver on a setup path within 0.4 ns
whose output slew is over 0.5 ns, launching flops included: buf_1, buf_2,
inv_1 and inv_2 become buf_4 or inv_4, other cells the next drive strength of
their family. It reads the extraction again for the sized nets, whose routes
stay, and repeats while a driver qualifies; a pass that lowers the worst
slack is undone.
It then splits every clock net of more than 8 sinks, buffers each
SRAM input whose slew is over the SRAM's own limit less the slew margin,
repairs slew, capacitance and fanout with 25% margins, buffers any driver
still over the standard cells' limit (cells that the kit makes in one size
only), repairs setup to +0.2 ns (again while a pass gains) and then hold,
legalizes only the new and resized cells, and routes the changed nets
again. buf_1 is kept out of the repair, since routing lengthens the nets
that it sizes on estimates. A round is kept when
it converges against the last kept round, that is when none of the misses
grows and at least one shrinks. The misses are the total negative slack of
setup and of hold over both corners and the counts of slew, capacitance,
fanout and router misses. The worst slack alone does not decide, because
rerouting can lengthen a few repaired nets, and the next round repairs them
on their extracted parasitics. A round whose setup and hold misses shrink
while a pin count grows only steps: the next round repairs from it, but it
is not kept (in run eco-trials-2 a round 1 met setup with the fill and left
three SRAM inputs, whose untouched nets the router had detoured, over their
slew limit; round 2 buffered them and met every figure). The stage stops
when a round meets every target, when a round neither converges nor steps,
or after three rounds; a round took 18 to 50 minutes in runs full-3 and
full-4, and 30 to 60 minutes with the fill drawn (runs eco-fill-1 and
eco-trials-2). The kept database
is finished by the stock final report and GDS steps of the `eco` variant,
and it is the one that `make signoff` judges. `-D flow_variant=base` on a
sign-off run judges the routed database ahead of the repair.

The flow's estimates of wire parasitics (`flow/layer_rc.tcl`) are fitted to
the sign-off's extraction of a routed database by
`scripts/fit_layer_rc.py`, with the corner's capacitance scale (1.12 at the
slow corner, 0.88 at the fast one). The final timing of each corner reads
the sign-off's extraction as well.

## Hand-off views

    make views read-back

`make views` writes GDS, LEF, Liberty at the slow and fast corners,
netlists, SPEF and the macro's SDC into `build/views/` from the routed
database that `VIEWS_ODB` names (the ECO stage's by default). `make
read-back` places the macro from its views in a small die and checks its
pins, obstructions, antenna data and port timing. `make density` runs the
kit's density rules on the filled GDS. The notes for the chip are the
document "sandspit_yc integration" in `doc/`.

    make views-compare

A chip that placed release 1.1 must be able to take a new release in its
place. `make views-compare` checks the LEF and Liberty in `VIEWS`
(`build/views/` by default) against release 1.1's. It fails when the
outline, a pin, a pin's direction, use, layers or shapes differ, when an
obstruction covers area that release 1.1 left free, or when a Liberty pin,
timing arc or table is missing or new. Changed table values, capacitances
and limits are the new timing and are only reported, as the largest change
per port group at each corner. Obstructions are compared as the union of
their rectangles on each layer. `make views-compare-fault` plants three
faults in copies of the reference (a pin moved by one track, a pin renamed
and a setup arc removed) and must see exactly those fail.

## Metal fill in the timing

    make fill-bound fill-bound-fault

The sign-off extracts its parasitics from the routed database, which holds
no fill, and its extraction skips fill objects as well. `make fill-bound`
therefore draws the metal fill of the filled GDS (datatype 22 of Metal1 to
Metal5 and TopMetal1) into a copy of the database as special wires of one
ground net, FILL_GND, and runs the sign-off's timing checks on that copy
and on the database without fill. Grounded fill loads the routes more than
the real floating fill does, so its slacks bound the effect of the fill.
`BOUND_ODB` names the routed database (the ECO stage's by default) and
`BOUND_GDS` its filled GDS. The report is `build/own/fill_bound/fill_bound.rpt`.

The target fails when a layer has no fill, when the database does not hold
every rectangle of the GDS, when the total wire capacitance gains less than
1% at a corner, when a sample net of 10 fF or more does not gain, when a slack with grounded
fill is negative, or when any check of either run fails. The sample nets
are those of the worst setup path without fill and the ten nets of largest
capacitance. The run without fill is kept while the inputs that it recorded
are unchanged. `make fill-bound-fault` gives the target the unfilled
stream beside the GDS and the fill written as fill objects, and passes only
if the first fails on the shape count and the second on capacitance alone.

The following table gives the result on full-4's ECO database (release
1.1, run fill-bound-1) and on full-6's (release 1.2, `make fill-bound` in
run full-6).

| Figure | Full-4 without fill | Full-4 grounded fill | Full-6 without fill | Full-6 grounded fill |
|---|---|---|---|---|
| Wire capacitance, slow corner | 1154.8 pF | 1246.2 pF (+7.9%) | 1156.2 pF | 1249.5 pF (+8.1%) |
| Setup WNS, func and capture, slow | +0.199 ns | -0.359 ns, TNS -0.666 ns | +0.389 ns | +0.165 ns |
| Setup WNS, func and capture, typical and fast | +1.682 ns, +2.415 ns | +1.624 ns, +2.387 ns | +1.677 ns, +2.412 ns | +1.620 ns, +2.385 ns |
| Setup WNS, shift, slow | +15.309 ns | +15.142 ns | +15.309 ns | +15.142 ns |
| Hold WNS, slow, typical, fast | +0.139, +0.085, +0.042 ns | +0.143, +0.084, +0.031 ns | +0.139, +0.086, +0.043 ns | +0.142, +0.089, +0.050 ns |

On full-4 the five endpoints that missed were line-buffer slot registers
behind the channel 0 window offsets, whose minimum-size drivers (inv_1,
buf_1, buf_2 and the offset flops) carried 90 to 280 fF (record "Metal fill
in the extraction"). `make signoff` runs `make fill-bound` and its planted
fault among the own checks, so a negative slack with the grounded fill
fails the own verdict, and the ECO stage repairs with the fill drawn the
same way (see "Repair after routing"). In full-6 the ECO sized those
drivers up. The worst path with the grounded fill is again one of them
(`offset_hot_q[3]` of channel 0's window 0 to `slot_x1[8]`, +0.165 ns),
while the worst without fill starts at the m_axi_wready input (+0.389 ns).
The ECO's own extraction with the fill gave +0.264 ns for the same
database: it draws the fill of the routed database before the repair, less
the pieces that changed routes take, where `make fill-bound` draws the fill
that the GDS step made after the repair.

## Sign-off

    make signoff

It builds the design to GDS, repairs it after routing (`make eco`), runs
`signoff run signoff/sandspit_yc.toml` on the repaired database (modes
func, shift and capture at the slow and fast corners), and beside it the
sign-off power check a second time on the bench's idle run and the
project's own checks, each with its planted fault; `gated-share` and
`power-ratio` read the sign-off run's activity and power report, so they
run after it:

| Check | Target | Limit |
|---|---|---|
| Scan shift through every chain of the final netlist, capture at the input boundary flops | `scan-shift` | every chain shifts back after its length, every probed flop captures its port |
| Four-state reset simulation (Icarus), then channel 0 restarted while reads of its old lines are out under an 80-cycle read latency | `reset-xcheck` | no control output unknown after reset, Y and C known in every result, at least one frame-store write accepted while a read of its address is out |
| Frozen outline, starting utilization, keep-outs, pins, macros, chains | `check-floorplan` | the frozen core, starting utilization under its own alarm of 56% (the target of 52% is in the table above), the floorplan rules |
| Clock insertion, spread and SRAM lead, one corner a session | `check-clocks` | at most 2.7 ns, spread 1.0 ns, means within 0.1 ns, SRAM lead 0.5 to 1.1 ns (slow) |
| Share of flops whose clock stopped in the workload's activity, structural share beside it | `gated-share` | at least 90% |
| Standard-cell idle power against workload power | `power-ratio` | at most 15% |
| Hand-off views read back as a macro in a small die (after `make views`) | `read-back` | pins on the specified sides, obstructions and antenna data, port timing within 50 ps of the block's |
| Hand-off LEF and Liberty against release 1.1's (after `make views`) | `views-compare` | same outline, pins and pin shapes, no obstruction on area that release 1.1 left free, no arc missing or new |

`scripts/own_verdict.sh` fails the target on any miss that `signoff/pending`
does not list; rows of the own checks use the target's name as their key.
