# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

![Routed layout, run full-3](doc/images/layout.png)

The design is not signed off. Release 1.0 is run full-3, the first `make
signoff` from a clean checkout with an empty build folder. Its flow repairs
before routing on wire parasitics fitted to the sign-off's extraction, and
the routed database misses setup at the slow corner by 0.484 ns on 8 of
24,639 endpoints, with 24 slew and 22 capacitance misses. Hold is met at
every corner. The idle power, gating, fanout, clock insertion and
tree-matching targets are met. Every miss stands in `signoff/pending`, and
the sign-off's verdict is SIGNOFF OPEN (26 checks passed, slack and
electrical open). Every own check passed with its planted fault, and `make
signoff` ended with own-verdict PASS.

## Targets and results

Figures are from run full-3 unless a row names another. Its stages are
those of commit 450893d (RTL of 6f1779f), its sign-off run and own checks
took the pending list of 65824a2, and the record "Third full pass" is in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | WNS -0.484 ns, TNS -1.24 ns (8 of 24,639 endpoints) in func and capture at the slow corner; +1.568 ns typical, +2.362 ns fast; shift +15.277 ns | full-3 sign-off |
| Hold | 0 | met: +0.121 ns slow, +0.051 ns typical, +0.022 ns fast, in every mode | full-3 sign-off |
| Slew, capacitance, fanout | Liberty and SDC | 24 slew and 22 capacitance misses at the slow corner, 2 capacitance misses at the typical corner, no fanout miss | full-3 sign-off |
| DRC, LVS | clean | DRC clean (no marker in 3,559 s; density not checked); LVS clean | full-3 sign-off |
| Routing | no violation | 0 after detailed routing, 0 antenna violations | full-3 |
| Static IR drop | at most 3% | 0.16% on each supply (1.94 mV worst, VSS) | full-3 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.232 ns, max 2.573 ns; lite_clk mean 2.298 ns, max 2.323 ns (slow) | full-3 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.066 ns apart (slow), 0.048 ns (fast) | full-3 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.753 to 0.860 ns (slow); 0.314 to 0.388 ns at the fast corner | full-3 check-clocks |
| Idle power | at most 15% of workload, standard cells | 3.66% (1.511 of 41.238 mW) | full-3 power-ratio |
| Gated flops | at least 90%, from activity | 97.13% of 11,888 flops stopped in the workload; 99.80% behind a gate by structure | full-3 gated-share |
| Power, workload | none | 48.078 mW at the typical corner, 6.840 mW of it in the SRAMs | full-3 sign-off |
| Metal density | the kit's rules | the release GDS holds the kit's filler at its batch settings, under the kit's minima on Metal1 to Metal5; the fill of 4ee8bcb meets every rule but TM2.c on full-2's layout; TopMetal2 is left to the chip | views-1; fill-2 |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | bench `workload` |
| Workload cycles | at most 100,000 | 88,337 | bench `workload` |
| Input load | at least 61.6% | 61.68% | bench `workload` |
| Input buffer peak | 64 entries | 1 | bench `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | bench |
| Outline | frozen, 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-3 floorplan |
| Starting utilization | at most 56% at the frozen outline | 53.4% (922,065 um^2 of cells, 1,200,819 um^2 of SRAMs); 64% after routing | full-3 |
| Planned size | about 32,000 cells | 41,418 logic cells and 11,888 flops after synthesis; 67,523 cells after routing | full-3 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90.0% (four survivors, see open items) | full-3 sign-off |
| Coverage | 90% lines and branches | 99.65% lines, 98.93% branches, no exclusion | full-3 sign-off |
| Scan | 8 chains, no chain across a clock | 8 chains shift back on the final netlist; all 231 input boundary flops capture both values of their port, in 13 patterns | full-3 scan-shift (capture on the placed database) |

## Open items

- Setup misses at the slow corner by 0.484 ns on 8 endpoints: the line
  buffer's window selects and mux outputs, which cross from the pair
  channels to the shared slot_x registers, are still driven by the
  smallest cells (sdfrbpq_1 on 264 fF, buf_1 on 278 fF), because the
  repair before routing fixes slew only up to the 2.5 ns Liberty limit. A
  trial with slew and capacitance margins in that repair had no slew miss
  at global route but has not run to the end.
- The ECO's round 1 met setup on its estimates and missed by 0.936 ns after
  routing, since a buf_1 that repair_timing added drove a 310 fF route,
  so the stage kept the routed database unrepaired. Its repair_design left
  9 slew and 18 capacitance misses that it judged on estimated trees.
  A trial on full-3's database that kept buf_1 out of the ECO's repair and
  raised its slew and capacitance margins from 10% to 25% left 8 slew and
  no capacitance miss on its estimates and met setup there. It was stopped
  in its detailed route for the session's time, so its routed figures are
  not known, and neither change is in the flow yet.
- Slew and capacitance miss on 24 and 22 pins at the slow corner: SRAM
  data and control inputs at up to 0.73 ns against their 0.60 ns limit,
  and line-buffer word registers on up to 350 fF against 300 fF.
- Antenna repair after detailed routing took five rounds of rerouting,
  about 5,000 s of the route stage's 8,577 s.
- The release GDS holds the kit's filler at its batch settings, which
  leaves Metal1 to Metal5 under the kit's 35% minimum. The fill of 4ee8bcb
  (run fill-2, on full-2's layout) meets every density rule but TM2.c and
  its DRC is clean, but it has not run on full-3's layout and its
  parasitics are not in the extraction. Only the chip can fill TopMetal2
  (TM2.c, listed in `signoff/pending` for the density configuration). The
  sign-off configuration runs without density, and
  `signoff/sandspit_yc_density.toml` runs it.
- The scan capture probe reaches all 231 flops that have an input port in
  the cone of their D pin, in 13 patterns, on full-3's placed database. The
  29 whose cones have more than 24 inputs (irq, the twelve irq_status bits,
  eight bits of s_axil_rdata, the four writer-queue ready bits, the three
  reserve_count bits and request_valid) are solved by yosys's SAT solver.
  The probe has not yet run on a final netlist. On full-3's final netlist
  the table solver alone reached 202 of them in 12 patterns.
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
- A channel restarted while reads for its old lines are still out can write
  a frame-store word that one of those reads fetches, when its first lines
  are short (20 samples). Table 8 of the sandspit_yc interface does not
  cover this, and the gating sequence restarts with lines of 60 samples
  there.
- The cell count is 29% over the planned 32,000 after the changes after
  freeze (reset of the filter banks and the per-lane selects).

## Release 1.0

Release 1.0 is the commit that brings this section, with the run record
"Third full pass" (`runs/full3.rst`). Its run, full-3, is the `make
signoff` from a clean checkout whose stages are those of 450893d. It is
not signed off: setup at the slow corner, slew and capacitance stay open,
and the ECO could not mend them (open items). Its views were built by
`make views` from the ECO stage's database of full-3 and read back by
`make read-back`. Table sizes are in decimal units.

| View | File | Size |
|---|---|---|
| GDS with fill | `sandspit_yc.gds` | 94.5 MB |
| LEF abstract | `sandspit_yc.lef` | 217 kB |
| Liberty, slow and fast | `sandspit_yc_slow_1p08V_125C.lib`, `sandspit_yc_fast_1p32V_m40C.lib` | 310 kB each |
| Netlist, without and with supply pins | `sandspit_yc.v`, `sandspit_yc.pg.v` | 10.7 MB, 12.7 MB |
| SPEF, max RC and min RC | `sandspit_yc_rcmax.spef`, `sandspit_yc_rcmin.spef` | 80.1 MB each |
| SDC for the chip | `sandspit_yc.sdc` | 23 kB |

None of them is committed; `make signoff` or `make views` builds them into
`build/views/`.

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
it converges, that is when none of the misses grows and at least one
shrinks. The misses are the total negative slack of setup and of hold over
both corners and the counts of slew, capacitance, fanout and router
misses. The worst slack alone does not decide, because rerouting can
lengthen a few repaired nets, and the next round repairs them on their
extracted parasitics. The kept database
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

## Sign-off

    make signoff

It builds the design to GDS, repairs it after routing (`make eco`), runs
`signoff run signoff/sandspit_yc.toml` on the repaired database (modes
func, shift and capture at the slow and fast corners), runs the
sign-off power check a second time on the bench's idle run, and then the
project's own checks, each with its planted fault:

| Check | Target | Limit |
|---|---|---|
| Scan shift through every chain of the final netlist, capture at the input boundary flops | `scan-shift` | every chain shifts back after its length, every probed flop captures its port |
| Four-state reset simulation (Icarus) | `reset-xcheck` | no control output unknown after reset, Y and C known in every result |
| Frozen outline, starting utilization, keep-outs, pins, macros, chains | `check-floorplan` | the frozen core, at most 56% starting utilization, the floorplan rules |
| Clock insertion, spread and SRAM lead, one corner a session | `check-clocks` | at most 2.7 ns, spread 1.0 ns, means within 0.1 ns, SRAM lead 0.5 to 1.1 ns (slow) |
| Share of flops whose clock stopped in the workload's activity, structural share beside it | `gated-share` | at least 90% |
| Standard-cell idle power against workload power | `power-ratio` | at most 15% |
| Hand-off views read back as a macro in a small die (after `make views`) | `read-back` | pins on the specified sides, obstructions and antenna data, port timing within 50 ps of the block's |

`scripts/own_verdict.sh` fails the target on any miss that `signoff/pending`
does not list; rows of the own checks use the target's name as their key.
