# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

<img src="runs/full6_route.png" width="400" alt="Routed layout of run full-6">

## Targets and results

Figures are from run full-6, release 1.2, unless a row names another. Its
stages are those of commit 05073eb (RTL of 6f1779f), and its record is
[Sixth full pass](runs/full6.rst). The RTL on main has since had its area
recovered (commit 51a33dc, [Area recovery](runs/area1.rst)). Its rows name
trial area-9, which was synthesized, placed and simulated, and run full-7,
its first release run, which was signed off but failed three own checks
([Seventh full pass](runs/full7.rst)). The runs are listed in [sandspit_yc runs](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | WNS +0.389 ns in func and capture at the slow corner, +1.677 ns typical, +2.412 ns fast; shift +15.309 ns; TNS 0 everywhere | full-6 sign-off |
| Hold | 0 | +0.139 ns slow, +0.086 ns typical, +0.043 ns fast, in every mode | full-6 sign-off |
| Setup and hold with the metal fill grounded | 0 (own bound) | setup +0.165 ns in func and capture at the slow corner, +1.620 ns typical, +2.385 ns fast, shift +15.142 ns; hold +0.142 ns slow, +0.089 ns typical, +0.050 ns fast (release 1.1: setup -0.359 ns slow, run fill-bound-1) | full-6 fill-bound |
| Slew, capacitance, fanout | Liberty and SDC | no miss at any corner | full-6 sign-off |
| DRC, LVS | clean | DRC clean on the filled GDS under the kit's 862 rules (density not in this configuration); LVS clean | full-6 sign-off |
| Routing | no violation | 0 after detailed routing and after the ECO, 0 antenna violations | full-6 |
| Static IR drop | at most 3% | 0.15% (1.80 mV worst) | full-6 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.241 ns, max 2.610 ns; lite_clk mean 2.294 ns, max 2.315 ns (slow) | full-6 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.052 ns apart (slow), 0.058 ns (fast) | full-6 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.746 to 0.809 ns (slow); 0.317 to 0.358 ns (fast) | full-6 check-clocks |
| Idle power | at most 15% of workload, standard cells | 3.66% (1.509 of 41.224 mW in standard cells) | full-6 power-ratio |
| Gated flops | at least 90%, from activity | 97.13% in the workload (11,547 of 11,888 flops); 99.80% behind a gate by structure | full-6 gated-share |
| Power, workload | none | 48.065 mW at the typical corner, 6.840 mW of it in the SRAMs | full-6 sign-off |
| Metal density | the kit's rules | every rule met but TM2.c (TopMetal2 is left to the chip); Activ 36.51%, Metal1 to Metal5 36.96% to 46.63%, lowest window 30.05% (Metal2) | full-6, make density at b401f8d |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | full-6 sign-off, bench run `workload` |
| Workload cycles | at most 100,000 | 88,337 | full-6 sign-off, bench run `workload` |
| Input load | at least 61.6% | 61.68% | full-6 sign-off, bench run `workload` |
| Input buffer peak | 64 entries | 1 | full-6 sign-off, bench run `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | full-6 sign-off, bench runs |
| Outline | frozen, 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-6 floorplan |
| Starting utilization | 52%, from which the outline was set at the RTL freeze | 51.94% after the area recovery (862,593 um^2 of cells and 1,200,819 um^2 of SRAMs in the frozen core; release 1.2 had 922,065 um^2, 53.4%, and the freeze 860,097 um^2, 51.9%); 64.5% after routing in release 1.2; 51.94% again in full-7's check-floorplan, 63.3% after its routing | area-9 check-floorplan ([record](runs/area1.rst)), full-1, full-6, full-7 |
| Planned size | estimate about 32,000 cells; planned 36,361 logic cells (buffers, ties and SRAMs excluded), the first synthesis at BPF_TAPS = 11, because no tap setting reaches 32,000: the plan's unit table counted flops and not the line buffer's window and SRAM scheduling multiplexers, which dominate the front end | 35,757 logic cells and 11,840 flops after the area recovery (area-9); release 1.2 had 41,417 logic cells and 11,888 flops, 68,034 cells after the ECO (full-6) | synth-taps ([record](runs/synth_taps.rst)), area-9 ([record](runs/area1.rst)), full-6 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90.0% (four survivors); 90.0%, 90.0% on the recovered RTL (five survivors, see open items) | full-6 sign-off, area-9 function checks |
| Coverage | 90% lines and branches | 99.65% lines, 98.93% branches, no exclusion; 99.66% and 98.94% on the recovered RTL | full-6 sign-off, area-9 function checks |
| Scan | 8 chains, no chain across a clock | 8 chains shift back on the final netlist; all 231 input boundary flops capture both values of their port, in 13 patterns | full-6 scan-shift |

## Open items

- Antenna repair after detailed routing takes three rounds (255, 31 and 1
  diodes, about 3,900 s of the route stage's 7,580 s in full-4), and the
  cause is not found ([sandspit_yc flow](doc/flow.rst), section 6).
- TM2.c, the kit's 25% global TopMetal2 minimum, can be met only by the
  chip's TopMetal2 fill. It is pending for `make density`, which marked it alone on
  full-6 ([sandspit_yc flow](doc/flow.rst), section 5.2).
- The extraction and the sign-off's timing leave out the metal fill. The
  grounded fill bounds setup only (+0.165 ns, full-6), and the floating
  fill's own effect is not measured ([sandspit_yc flow](doc/flow.rst), section 3).
- Release 1.2's own verdict comes from `make signoff` of b401f8d on
  full-6's build with every stage up to date, not from an empty build
  folder ([Sixth full pass](runs/full6.rst), sections 5 to 7).
- The clock-tree stage can leave a buffer with a net's name. The ECO renames
  such nets, so `make scan-shift` runs on the ECO's database and not on the
  base variant's ([sandspit_yc flow](doc/flow.rst), section 2.3).
- The four-state simulation cannot see a bank whose gate lacks its reset
  term. Bench run `reset_core` covers that ([sandspit_yc flow](doc/flow.rst), section 5.1).
- AXI4 IDs have no reset, and the four-state check judges them only while
  their valid is high ([sandspit_yc flow](doc/flow.rst), section 5.1).
- Five mutants survive on the recovered RTL. Three have a written argument
  that no port sequence tells them from the design. Two keep run_q high and
  change only power; the four-state check catches both
  ([sandspit_yc design review](doc/design_review.rst), section 2).
- The restart case passes in both read orders but does not fail when the
  read buffer's discard at a channel start is removed
  ([sandspit_yc design review](doc/design_review.rst), section 2).
- After the area recovery, synthesis gives 35,757 logic cells (area-9),
  12% over the estimate of 32,000 and under the planned 36,361 (run
  synth-taps).
- Listed miss: in case `reset_short`, a long line followed by lines of one
  or two samples makes results leave up to 35 samples after their own, over
  the bench's limit of 32, in release 1.2 and the recovered RTL alike
  (`make latency-miss`, [design review](doc/design_review.rst), DR-28).
- The reference model writes DRAM at once, so a case must not read words
  whose write a reset can cut from the writer queue
  ([Area recovery](runs/area1.rst), section 5).
- The recovered RTL (51a33dc) is not released. Its first release run,
  full-7 (2fbfb5e, from an empty build folder), ended SIGNOFF PASS with
  setup +0.564 ns and hold +0.012 ns, but its own verdict failed on three
  checks: 364 pins had moved (`make views-compare`), an ECO-sized A_DOUT
  register stood 101.4 um from its pin (`make check-floorplan`, at most
  100 um), and the clock trees were 0.105 ns apart at the fast corner
  (`make check-clocks`, at most 0.10 ns)
  ([Seventh full pass](runs/full7.rst)). The pins are now placed from
  release 1.1's LEF, and the ECO matches the trees at both corners and
  keeps the A_DOUT registers' cells ([flow](doc/flow.rst), sections 1 and
  2.1). A test of the ECO on full-7's routed database (eco-fix-1) matched
  the trees within 0.060 and 0.050 ns, but giving two A_DOUT flops back
  their cells left two capacitance misses and the stage kept round 0; the
  output buffer that now replaces those sizes has not run through an ECO.
  Release 1.3 needs the next run from an empty build folder.
- With the frozen pins, the recovered RTL places at +0.330 ns of setup
  (run pins-1), below release 1.2's +0.432 ns; it is not yet routed.

## Release 1.2

The design is signed off at 115 MHz as release 1.2. Its run, full-6, is
`make signoff NUM_CORES=14` from a clean checkout with an empty build
folder, on the stages of 05073eb (RTL of 6f1779f, as release 1.1). It
differs from release 1.1 in the ECO stage alone, which now repairs and
judges with the metal fill drawn as one grounded net. The base stages built
the same routed database as full-4 and full-5.

The sign-off's verdict is SIGNOFF PASS, in `make signoff`'s run (28 checks
passed; in the clone the lock had no locked files to compare, and
`--record` renewed the record) and in `signoff run --release` on the same
build (30 checks, the lock and the record among them). `make signoff`'s own
verdict failed on `fill-bound` alone, on two faults of its script, fixed in
9b75c2c and ddc385a. `make signoff` of b401f8d then ran on the same build
with every stage up to date and ended SIGNOFF PASS and own-verdict PASS,
and `signoff run --release` of b401f8d on that build passed with 30 checks
([Sixth full pass](runs/full6.rst), section 7). Release 1.1 (run full-4)
and release 1.0 (run full-3) are described in their records,
[Fourth full pass](runs/full4.rst) and [Third full pass](runs/full3.rst).

The views were built by `make views` from the ECO stage's database of
full-6 and read back by `make read-back`. `make signoff` or `make views`
builds them into `build/views/`.

| View | File | Size |
|---|---|---|
| GDS with fill | `sandspit_yc.gds` | 121.5 MB |
| LEF abstract | `sandspit_yc.lef` | 218 kB |
| Liberty, slow and fast | `sandspit_yc_slow_1p08V_125C.lib`, `sandspit_yc_fast_1p32V_m40C.lib` | 310 kB each |
| Netlist, without and with supply pins | `sandspit_yc.v`, `sandspit_yc.pg.v` | 10.7 MB, 12.8 MB |
| SPEF, max RC and min RC | `sandspit_yc_rcmax.spef`, `sandspit_yc_rcmin.spef` | 80.9 MB each |
| SDC for the chip | `sandspit_yc.sdc` | 23 kB |

`make views-compare` found that release 1.2 can replace release 1.1. The
outline, the 425 pins with their directions, layers and shapes and the
obstructions are the same, and no Liberty pin, arc or table is missing or
new. Antenna figures changed on 8 of the 409 pins that carry them, and
capacitances moved by at most 0.056 pF (m_axi_wdata[43], lower). The
timing changes per port group are in [sandspit_yc flow](doc/flow.rst),
section 4.2. The LEF and both Liberty files of release 1.1 stay in
`views/release-1.1/` as the reference.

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
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 and KLayout's
Python module, as installed on the build machine. Where `signoff` has no
check for a target (scan shift, four-state reset, clock trees, gated flops,
idle power, hand-off views, the fill bound), `make signoff` runs the
project's own checks beside it, each with its planted fault, and fails on
any miss that `signoff/pending` does not list. The density rules run in a
sign-off configuration of their own (`make density`). The stages and checks
are described in [sandspit_yc flow](doc/flow.rst).

## Test command

    make ci

It runs the model's self-test, checks that the committed cases are what the
generator writes, runs the four-state reset simulation (Icarus) and the
bench run beyond the sign-off's twelve with its planted faults (`make
bench-extra bench-extra-fault`), runs `signoff run signoff/sandspit_yc.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement, the floorplan check with its planted fault, the flow's own stop
checks with their planted faults, `signoff run --early` on the placed database,
and the scan shift simulation through all eight chains of the placed
netlist. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds` (with metal fill), `make eco`, `make check-floorplan`,
`make signoff-early`, `make scan-shift`, `make reset-xcheck`, `make
area-report` (area by unit and cell class) and `make latency-miss` (the
listed miss, which fails). `build/` may
be a link to a folder elsewhere; every stage is redone when the content of
its inputs changes.
