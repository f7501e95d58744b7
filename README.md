# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

![Routed layout, run full-1](doc/images/layout.png)

The design is not signed off. The RTL is frozen (section 10 of the
specification). The first full pass, full-1, took it from a clean checkout
through scan, both clock trees, routing, antenna repair, fill and GDS to a
whole sign-off run in every mode, and every miss that it found is listed in
`signoff/pending`.

## Targets and results

Every figure is from run full-1: `make signoff` on a clean checkout, with
the flow stages at commit 8446b4d (the frozen RTL) and 6fa0993, and the
sign-off run and own checks at daf5f8d. Its record "First full pass" is in
`runs/`. Density is from run views-1 on the same layout, whose record is
"First hand-off views".

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | WNS -1.159 ns, TNS -24.55 ns (104 endpoints) in func and capture at the slow corner; shift met | full-1 sign-off |
| Hold | 0 | -0.015 ns (2 endpoints) at the fast corner in every mode | full-1 sign-off |
| Slew, capacitance, fanout | Liberty and SDC | 127 slew, 13 capacitance and 36 fanout misses at the slow corner | full-1 sign-off |
| DRC, LVS | clean | DRC clean (862 rules; density not checked); LVS clean | full-1 sign-off |
| Density | kit's rules, after fill | Metal1 to Metal5 25.0 to 31.1% against 35%, 24 windows under 25%; TopMetal2 left to the chip | views-1 |
| Routing | no violation | 0 after detailed routing, 0 antenna violations | full-1 |
| Static IR drop | at most 3% | 0.10% on VDD, 0.08% on VSS, fed at every TopMetal1 pin shape | full-1 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.019 ns, max 2.311 ns; lite_clk mean 2.200 ns (slow) | full-1 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.180 ns apart at the slow corner, 0.008 ns at the fast | full-1 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.668 to 0.794 ns (slow), 0.250 to 0.353 ns (fast) | full-1 check-clocks |
| Idle power | at most 15% of workload, standard cells | 42.2% (18.78 of 44.47 mW) | full-1 power-ratio |
| Gated flops | at least 90% | 96.51% by structure (11,358 of 11,769) | full-1 gated-share |
| Power, workload | none | 51.33 mW at the typical corner, 6.86 mW of it in the SRAMs | full-1 sign-off |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | bench `workload` |
| Workload cycles | at most 100,000 | 88,337 | bench `workload` |
| Input load | at least 61.6% | 61.68% | bench `workload` |
| Input buffer peak | 64 entries | 1 | bench `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | bench |
| Starting utilization | 52% | 51.9% (rows rounded up) | full-1 floorplan |
| Outline | 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-1 floorplan |
| Planned size | about 32,000 cells | 35,686 logic cells, 43,411 with buffers, ties and SRAMs; 61,440 after the tree and repair | full-1 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 100% | full-1 sign-off |
| Coverage | 90% lines and branches | 99.46% lines, 98.31% branches, no exclusion | full-1 sign-off |
| Scan | 8 chains, no chain across a clock | chains 0 to 6 of 1,663 to 1,664 core_clk flops, chain 7 of 122 lite_clk flops, each shifts back on the final netlist | full-1 scan-shift |

## Open items

Every miss of full-1 stands in `signoff/pending` with its figure. The
causes and next fixes are in the run record, section 7. In short:

- Setup misses by 1.16 ns at the slow corner on the line buffer's window
  selects, and hold by 15 ps on two endpoints. Slew, capacitance and fanout
  miss on weak drivers of long routed nets and on the roots of gated clock
  trees. The flow has no repair after routing yet; a scripted ECO stage on
  the routed database is the next fix.
- Idle standard-cell power is 42% of the workload's against 15%. Half of it
  is the clock tree above and beside the gates, which sit 5 to 12 buffer
  levels below the root, not at the first levels. Most of the rest is in
  flops whose D pins follow the composite port register and the AXI4 read
  data register, which load in every cycle even with every channel
  disabled.
- lite_clk is matched to core_clk on placement estimates, and after routing
  its mean insertion is 0.18 ns later at the slow corner.
- The gated-flop share is counted from the netlist's structure. It does not
  yet use the workload's activity, which shows that the input buffer and
  read-buffer gates do not stop the D-pin activity of their banks.
- rst_n now clears every filter bank (specification 2.2 and 5.6), so the
  first results of a channel after rst_n are defined, and the bench compares
  every result bit-exact. The frozen RTL does not clear its banks yet. Until
  it does, the bench runs `reset_core` and `reset_lite` fail in the first 18
  results of a channel after each rst_n (304 and 68 mismatches, none
  elsewhere), `make reset-xcheck` finds Y or C unknown in 68 results, 17 of
  the first 18 of each channel, and `make function` and `make ci` fail with
  them. The planted faults of `make reset-xcheck-fault` are a flag bank
  without its reset and a window that passes lines not yet written. A fault
  that removes the reset of one filter bank is to join them once the RTL has
  those resets.
- AXI4 IDs have no reset and are unknown until the first transfer of their
  channel. The four-state check judges them only while their valid is high,
  since an ID is payload of its address channel.
- Two mutants survive, and no port sequence tells either from the design.
  The stall register without its reset (`core_reset_n` stuck at 1 in
  u_stall) loads the frame store's waiting and request terms instead of 0.
  Whenever the registered reset is low, the frame store has been in reset
  since the edge before, so its fetch-stage valid bit and frame-valid bits
  are clear and both terms are 0. The register takes 0 in every reset cycle
  either way, also in a one-cycle rst_n during a stall. Traced in every
  cycle of the `reset_core`, `stalls`, `overflow` and `reset_lite` runs,
  stall_q is the same in both.
- The line buffer's `fetch_start` stuck at 0 keeps the moves that a disable
  or lite_rst_n left listed, and runs them after the restart. They write
  only word W, the old line's last word, in lines n-2 to n-4, and they end
  within the first word of the first restarted line of seven samples or
  more, before any stored word 1 or later. After a restart a line is read
  at word W only if it stored word W itself, and that store rewrites word W
  of every older line with data or blanks from after the restart. The
  `settings` case and the lite_rst_n restart of the gating sequence, with
  lines of one and seven samples after it, run stale moves, and every
  result stays exact.
- The clock-gating sequence of the `reset_lite` run covers section 9 with
  idle register traffic, each reset alone while idle, a frame start swept
  across an enable, a disable and an enable while a stall drains, and error
  responses to the last read and write. It passes on the current RTL apart
  from its first results after rst_n. Its sweep takes the first accepted
  frame start to reach the port register two edges after the edge that
  takes the CTRL write, as the current design does, and section 6.1 is
  still to state that timing. run_q is not seen at the ports, so its fall
  after a disable is left to a check on the RTL that has it.
- A channel restarted while reads for its old lines are still out can write
  a frame-store word that one of those reads fetches, when its first lines
  are short (20 samples). Table 8 of the sandspit_yc interface does not
  cover this, and the gating sequence restarts with lines of 60 samples
  there.
- The cell count is 11% over the planned 32,000 at the smallest tap count.
- The kit's filler at its batch settings leaves Metal1 to Metal5 at 25 to
  31% against the kit's 35% minimum, and 24 windows of 800 um under 25%.
  Activ is not filled (32.7% against 35%). A denser metal fill is the next
  step.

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
and fast corners, splits every clock net of more than 8 sinks, repairs
slew, capacitance and fanout, then setup and hold, legalizes only the new
and resized cells, and routes the changed nets again. A round is kept when
it converges, that is when none of the setup, hold, slew, capacitance,
fanout and router misses grows and at least one shrinks. The kept database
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
database that `VIEWS_ODB` names (the base variant's by default). `make
read-back` places the macro from its views in a small die and checks its
pins, obstructions, antenna data and port timing. `make density` runs the
kit's density rules on the filled GDS. The notes for the chip are the
document "sandspit_yc integration" in `doc/`.

## Sign-off

    make signoff

It builds the design to GDS, repairs it after routing (`make eco`), runs
`signoff run signoff/sandspit_yc.toml` on the repaired database (modes
func, shift and capture at the slow and fast corners), runs the
sign-off power check a second time on the bench's idle run, and then the
project's own checks, each with its planted fault:

| Check | Target | Limit |
|---|---|---|
| Scan shift through every chain of the final netlist | `scan-shift` | every chain shifts back after its length |
| Four-state reset simulation (Icarus) | `reset-xcheck` | no control output unknown after reset, Y and C known in every result |
| Frozen outline, starting utilization, keep-outs, pins, macros, chains | `check-floorplan` | the frozen core, at most 56% starting utilization, the floorplan rules |
| Clock insertion, spread and SRAM lead, one corner a session | `check-clocks` | at most 2.7 ns, spread 1.0 ns, means within 0.1 ns, SRAM lead 0.5 to 1.1 ns (slow) |
| Share of flops whose clock stopped in the workload's activity, structural share beside it | `gated-share` | at least 90% |
| Standard-cell idle power against workload power | `power-ratio` | at most 15% |

`scripts/own_verdict.sh` fails the target on any miss that `signoff/pending`
does not list; rows of the own checks use the target's name as their key.
