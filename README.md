# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

<img src="runs/full11_route.png" width="400" alt="Routed layout of run full-11">

## Targets and results

Figures are from run full-11, release 1.5, unless a row names another. It
lays out the RTL of commit 1b4972e (the line-buffer window and AXI4-Lite
reset mends, DR-29 to DR-31 of the [design review](doc/design_review.rst))
with antenna diodes at the SRAMs. Its base stages are those of commit
e12b02c, its ECO stage that of 5378421, and its record is
[Eleventh full pass](runs/full11.rst). The runs are listed in
[sandspit_yc runs](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | WNS +0.461 ns in func and capture at the slow corner, +1.714 ns typical, +2.437 ns fast; shift +14.392 ns; TNS 0 everywhere | full-11 sign-off |
| Hold | 0 | +0.187 ns slow, +0.107 ns typical, +0.047 ns fast, in every mode | full-11 sign-off |
| Setup and hold with the metal fill grounded | 0 (own bound) | setup +0.239 ns in func and capture at the slow corner, +1.648 ns typical, +2.395 ns fast, shift +14.074 ns; hold +0.191 ns slow, +0.107 ns typical, +0.048 ns fast (release 1.4: setup +0.312 ns slow; release 1.1: -0.359 ns, run fill-bound-1) | full-11 fill-bound |
| Slew, capacitance, fanout | Liberty and SDC | no miss at any corner; register clock pins at most 112.76 ps at the typical corner (at most 150) | full-11 sign-off |
| DRC, LVS | clean | DRC clean on the filled GDS under the kit's 862 rules (density not in this configuration); LVS clean, 184,722 instances, 61,302 nets and 425 ports compared | full-11 sign-off |
| Routing | no violation | 0 after detailed routing and after the ECO; 0 antenna violations at sign-off | full-11 |
| Antennas with the SRAMs' own wires and gates, on the GDS | the kit's 200 (metal, cumulative) and 20 (vias); up to 220 may stand with the strict deck | 0 gates over 220 and 0 over the via limit; 4 gates on two standard-cell scan nets stand at 200.2 (release 1.4's GDS: SRAM 7's A_ADDR[5] at 244) | full-11 antenna-strict |
| Static IR drop | at most 3% | 0.184% (2.203 mV worst, VSS) | full-11 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.180 ns, max 2.541 ns; lite_clk mean 2.175 ns, max 2.228 ns (slow) | full-11 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.005 ns apart (slow), 0.085 ns (fast) | full-11 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.516 to 0.922 ns (slow); 0.186 to 0.404 ns (fast) | full-11 check-clocks |
| Idle power | at most 15% of workload, standard cells | 4.28% (1.462 mW idle in standard cells) | full-11 power-ratio |
| Gated flops | at least 90%, from activity | 97.11% in the workload (11,475 of 11,816 flops); 99.80% behind a gate by structure | full-11 gated-share |
| Power, workload | none | 40.961 mW at the typical corner, 6.846 mW of it in the SRAMs and 12.882 mW in the clock group (release 1.3: 46.801 mW and 19.039 mW) | full-11 sign-off |
| Metal density | the kit's rules | every rule met but TM2.c (TopMetal2 is left to the chip); Activ 35.88%, Metal1 to Metal5 37.66% to 47.11%, no window rule marked; on full-11's GDS `make density` was stopped unfinished after 42 minutes | full-10, make density at 4a8672a |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | full-11 sign-off, bench run `workload` |
| Workload cycles | at most 100,000 | 88,337 | full-11 sign-off, bench run `workload` |
| Input load | at least 61.6% | 61.68% | full-11 sign-off, bench run `workload` |
| Input buffer peak | 64 entries | 1 | full-11 sign-off, bench run `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | full-10 sign-off, bench runs |
| Outline | frozen, 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-11 sign-off |
| Starting utilization | 52%, from which the outline was set at the RTL freeze | 51.99% (864,479 um^2 of cells and 1,200,819 um^2 of SRAMs in the frozen core; release 1.3 had 862,593 um^2, 51.94%, and the freeze 860,097 um^2, 51.9%); 61.63% after routing, with the diodes (release 1.4: 61.19%) | full-11 check-floorplan and sign-off |
| Planned size | estimate about 32,000 cells; planned 36,361 logic cells (buffers, ties and SRAMs excluded), the first synthesis at BPF_TAPS = 11, because no tap setting reaches 32,000: the plan's unit table counted flops and not the line buffer's window and SRAM scheduling multiplexers, which dominate the front end | 35,956 logic cells and 11,816 flops; 64,223 placed cells after the ECO, diodes included (release 1.4: 61,154) | synth-taps ([record](runs/synth_taps.rst)), full-11 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (five survivors, see open items) | full-11 sign-off |
| Coverage | 90% lines and branches | 99.58% lines, 98.73% branches, no exclusion | full-11 sign-off |
| Scan | 8 chains, no chain across a clock | 8 chains shift back on the final netlist; all 231 input boundary flops capture both values of their port, in 13 patterns | full-11 scan-shift |

## Open items

- Antenna repair after detailed routing takes three to five rounds
  (full-8: 179, 29, 3 and 1 nets; full-10: 149, 22, 4, 1 and 1,
  with 1 net left to the ECO; full-11: 146, 20 and 1, then 0), and the
  cause is not found ([sandspit_yc flow](doc/flow.rst), section 6). The
  ECO's antenna loop ends after its third repair with no check after it
  (full-10's round 1 found 1 net at its third check; full-11's passes
  ended at 0 in both rounds).
- Only the ECO's antenna passes judge the SRAM inputs with the SRAMs' own
  wire; the route stage's antenna repair leaves it out. In full-11 the
  routed base database had SRAM 5's A_ADDR[5] at 236.2 in the strict deck,
  which the ECO's round 1 repaired. An ECO that keeps its round 0, which
  reroutes nothing, leaves such a net to `make antenna-strict` to fail
  ([Eleventh full pass](runs/full11.rst), sections 3 and 4).
- A diode protects a gate only from the metal that joins them, and the
  router chooses that metal. After placement, 1,898 SRAM pins and SRAM
  output loads had no diode of their net within 30 um (full-11); the
  A_ADDR[5] diode above stood 31 um from its pin and was joined only on
  Metal5.
- The strict antenna check lets a ratio from 200 to 220 stand, as the
  sign-off tool's closing notes for ihp-sg13g2 allow for that deck. In
  full-11 four gates on two standard-cell scan nets stand at 200.2, which
  the sign-off's antenna check passes. The strict deck took 1,040 s on
  three threads beside the sign-off.
- TM2.c, the kit's 25% global TopMetal2 minimum, can be met only by the
  chip's TopMetal2 fill. It is pending for `make density`
  ([sandspit_yc flow](doc/flow.rst), section 5.2).
- The extraction and the sign-off's timing leave out the metal fill. The
  grounded fill bounds setup only (+0.239 ns, full-11), and the
  floating fill's own effect is not measured
  ([sandspit_yc flow](doc/flow.rst), section 3).
- The clock trees are matched with 15 ps to spare at the fast corner
  (0.085 ns apart, full-11; full-10 0.078 ns, full-8 6 ps spare). The ECO
  matches them on its corner-scaled extraction and check-clocks reads the
  nominal one
  ([Eighth full pass](runs/full8.rst), section 6).
- The ECO judges register clock slew at the slow corner against 0.175 ns,
  a stand-in for the sign-off's 150 ps at the typical corner that rests on
  one run's slow-to-typical ratios, and the clock tree stage does not judge
  it at all. Run full-10's first sign-off failed on one register 450 um
  from its leaf buffer ([sandspit_yc flow](doc/flow.rst), section 6;
  [Tenth full pass](runs/full10.rst), section 5).
- The placed figure moves with each synthesis on paths that no change
  touched: -0.207, -0.121 and -0.019 ns in runs full-10a, full-10b and full-10.
- The repair after the clock tree built chains of up to 23 buf_1 on paths
  with 2.9 ns of hold slack when it could insert buffers. It now inserts
  none, and the cause is not found. In the same stage the timer's figures
  went stale after cell swaps on a few long register nets
  ([sandspit_yc flow](doc/flow.rst), sections 1 and 6).
- The starting utilization is 52.0% with 450 um^2 to spare (864,479 of
  864,929 um^2, commit 1b4972e), and a change of a few flops moves the flat
  synthesis by up to 2,000 um^2.
- The clock-tree stage can leave a buffer with a net's name. The ECO renames
  such nets, so `make scan-shift` runs on the ECO's database and not on the
  base variant's ([sandspit_yc flow](doc/flow.rst), section 2.3).
- The four-state simulation cannot see a bank whose gate lacks its reset
  term. Bench run `reset_core` covers that ([sandspit_yc flow](doc/flow.rst), section 5.1).
- AXI4 IDs have no reset and are judged only while valid ([flow](doc/flow.rst), 5.1).
- Five mutants survive on the RTL of 1b4972e. Three have a written argument
  that no port sequence tells them from the design. Two keep run_q high and
  change only power; the four-state check catches both
  ([sandspit_yc design review](doc/design_review.rst), section 2).
- The restart case passes in both read orders but does not fail when the
  read buffer's discard at a channel start is removed
  ([sandspit_yc design review](doc/design_review.rst), section 2).
- The line store's placement of lines by reach (specification 4.2) is shown
  by the bench cases and by a review's random stand-alone simulation, not by
  a proof. Two of that review's cases failed alike on the RTL before and
  after the mends and were not investigated: a CTRL disable and re-enable
  while samples arrive (one sample differs), and 3-D lines of 1 to 13
  samples at a load of 0.67, where the case generator's buffer estimate
  foresaw no drop ([design review](doc/design_review.rst), section 1).
- Listed miss: in case `reset_short`, a long line followed by lines of one
  or two samples makes results leave up to 35 samples after their own, over
  the bench's limit of 32. The bench counts samples at the port, including
  those accepted while the pipeline is stalled. With the samples accepted
  during stalls and still in the input buffer excluded, the 11 late results
  stand at 13 to 18 samples, so requirement 4 holds in this case (`make
  latency-miss` at 9433c19, [design review](doc/design_review.rst), DR-28).
- The reference model writes DRAM at once, so a case must not read words
  whose write a reset can cut from the writer queue
  ([Area recovery](runs/area1.rst), section 5).

## Release 1.5

The design is signed off at 115 MHz as release 1.5: the RTL of 1b4972e,
as in release 1.4, laid out with antenna diodes at the SRAMs and with the
ECO's antenna passes judging the SRAM inputs with the SRAMs' own wire. Its
run, full-11, is `make eco NUM_CORES=14` at e12b02c with an empty build
folder, whose ECO stage ran again at 5378421 on the same routed database,
and then `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at 5378421 on
that build, which ended SIGNOFF PASS (29 checks) and own-verdict PASS,
`make antenna-strict` among the own checks
([Eleventh full pass](runs/full11.rst)). `signoff run --release` at
149ec9a, the commit of the renewed record, passed on the same build with
30 checks, the lock (with the locked testbench) and the record among them.
The only change to a stage's input after the run is a corrected comment at
the head of `flow/macro_diodes.tcl` (963c9f2); since the stage stamps hash
content, `make` reruns the route stage and those after it on this build.
Releases 1.4 (run full-10), 1.3 (full-8), 1.2 (full-6), 1.1 (full-4) and
1.0 (full-3) are described in their records,
[Tenth full pass](runs/full10.rst), [Eighth full pass](runs/full8.rst),
[Sixth full pass](runs/full6.rst), [Fourth full pass](runs/full4.rst) and
[Third full pass](runs/full3.rst).

The views were built by `make views` from the ECO stage's database of
full-11 and read back by `make read-back`. `make signoff` or `make views`
builds them into `build/views/`: the GDS with fill, the LEF abstract,
Liberty at the slow and fast corners, the netlist without and with supply
pins, SPEF at max and min RC, and the SDC for the chip.

`make views-compare` found that release 1.5 can replace release 1.1: the
outline, the 425 pins, the pin shapes and the obstructions are the same,
and no Liberty pin, arc or table is missing or new; the antenna figures of
387 of the 409 pins that have them changed. The largest change is
lite_rst_n's setup arc, 4.19 ns longer at the slow corner, because
lite_rst_n resets the AXI4-Lite outputs and irq directly (DR-30). The LEF
and both Liberty files of release 1.1 stay in `views/release-1.1/` as the
reference.

No script or patch of an ECO or metal change is tied to an earlier layout,
so none was moved out of the flow. The ECO stage's scripts run on every
layout.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, flow |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | cases that `tests/cases/gen_cases.py` writes (generated, committed with the generator) |
| `tb/` | self-checking testbench and AXI4 DRAM model |
| `constraints/` | SDC by mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | floorplan check, area report, fault demonstrations, stage stamps, layout picture |
| `signoff/` | sign-off configurations (block, density, bench runs beyond twelve) and the specification's limits |
| `runs/` | run table and run records |
| `views/release-1.1/` | release 1.1's LEF and Liberty, the reference of `make views-compare` (generated by `make views`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, and KLayout with
its Python module and the kit's KLayout antenna deck, as installed on the
build machine. Where `signoff` has no check for a target (scan shift,
four-state reset, clock trees, gated flops, idle power, hand-off views, the
fill bound), `make signoff` runs the project's own checks beside it, each
with its planted fault, and fails on any miss that `signoff/pending` does
not list. The sign-off's antenna check reads the routed database, which
holds of an SRAM only its LEF, so it cannot see the SRAMs' own wires and
gates on the nets that cross their edges; `make antenna-strict` stands in
for that part with an edited copy of the kit's antenna deck on the GDS. The
density rules run in a sign-off configuration of their own (`make
density`). The stages and checks are described in
[sandspit_yc flow](doc/flow.rst).

## Test command

    make ci

It runs the model's self-test, checks that the committed cases are what the
generator writes, runs the four-state reset simulation and the AXI4-Lite
reset bench (Icarus) and the bench runs beyond the sign-off's twelve, each
with its planted faults, the strict antenna check's planted cases, runs
`signoff run signoff/sandspit_yc.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement, the floorplan check with its planted fault, the flow's own stop
checks with their planted faults, `signoff run --early` on the placed database,
and the scan shift simulation through all eight chains of the placed
netlist. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds` (with metal fill), `make eco`, `make check-floorplan`,
`make signoff-early`, `make scan-shift`, `make reset-xcheck`, `make
area-report` (area by unit and cell class), `make latency-miss` (the
listed miss, which fails, with its stall probe), `make
latency-probe-fault`, `make clock-power` (the workload's clock power by
tree segment, on the sign-off's folder) and `make clock-power-estimate`
(the same after the tree stage), `make antenna-strict` (the strict antenna
deck on the ECO stage's GDS, over half an hour) and `make
antenna-strict-fault`. `build/` may be a link to a folder
elsewhere; every stage is redone when the content of its inputs changes.
